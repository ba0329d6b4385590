# ===========================================================================
# eco_clock.tcl : new flops hung on their clock gates' trees
# ===========================================================================
# A new flop takes the nearest leaf net of its gate's tree. Leaves that
# clock port registers are passed over while others are left, because the
# added load would move those registers against the port budgets. The new
# flops of a gate are shared over its other leaves, each taking at least
# ALARM_LEAF_ADDS and no more than its even share and one. A leaf driven
# by less than a x6 cell, or with ALARM_LEAF_LOAD sinks per unit of drive,
# takes none: four far flops on a BUFx4 leaf of two sinks read 86 ps of
# slew at TT, where the project's clock check allows 60, and BUFx10 leaves
# with 39 sinks stayed under 51. The leaves of release 1.3's scripted
# levels are sized to their count, up to 64 sinks on a BUFx12f, so at four
# sinks a unit no leaf of u_input.u_control_gate was left, and at six the
# 90 new flops of the limit line found no room on the three leaves of
# u_merge.u_line_gate (run 105).
source $::env(ORTHOSIE_ROOT)/flow/orthosie/port_registers.tcl

set block [ord::get_db_block]
set leaf_adds $::env(ALARM_LEAF_ADDS)

set port_clock_pins [port_registers {fft_* msk_* cln_* cube_in_* cube_out_*}]

# ---------------------------------------------------------------------------
# Leaves of each gate
# ---------------------------------------------------------------------------
# {net sinks port_sinks place drive} for every net of the tree that clocks
# flops
proc gate_leaves {gate_name port_clock_pins} {
  set leaves {}
  foreach net [tree_nets $gate_name] {
    set sinks 0
    set port_sinks 0
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
        if {[dict exists $port_clock_pins [string map {\\ ""} "[$inst getName]/CLK"]]} {
          incr port_sinks
        }
      }
    }
    if {$sinks} {
      set drive 0
      regexp {x([0-9]+)} [[$driver getMaster] getName] -> drive
      lappend leaves [list $net $sinks $port_sinks [center [$driver getBBox]] $drive]
    }
  }
  return $leaves
}

# ---------------------------------------------------------------------------
# Hook up
# ---------------------------------------------------------------------------
set leaves_of {}
set orphans {}
set cap_of {}
set added {}
set report [open $::env(REPORTS_DIR)/clock_leaves.txt w]
set group_sizes {}
dict for {name flop} [dict get $::alarm_patch registers] {
  dict incr group_sizes [dict get $flop clock_gate]
}
dict for {name flop} [dict get $::alarm_patch registers] {
  set gate [dict get $flop clock_gate]
  if {![dict exists $leaves_of $gate]} {
    set leaves [gate_leaves $gate $port_clock_pins]
    set free 0
    foreach leaf $leaves {
      lassign $leaf net sinks port_sinks place drive
      if {!$port_sinks && $drive >= 6 && $sinks < $::env(ALARM_LEAF_LOAD) * $drive} { incr free }
    }
    dict set leaves_of $gate $leaves
    dict set cap_of $gate [expr {max($leaf_adds, ($free ? 1 : 0) + int(ceil(double([dict get $group_sizes $gate]) / max(1, $free))))}]
  }
  set cap [dict get $cap_of $gate]
  set inst [$block findInst [db_name $name]]
  if {$::env(ALARM_NEW_LEAVES)} {
    dict lappend orphans $gate $inst
    continue
  }
  set here [center [$inst getBBox]]
  set best ""
  foreach port_free {1 0} {
    foreach leaf [dict get $leaves_of $gate] {
      lassign $leaf net sinks port_sinks place drive
      if {$port_free && $port_sinks} { continue }
      set count [expr {[dict exists $added [$net getName]] ? [dict get $added [$net getName]] : 0}]
      if {$count >= $cap || $drive < 6 || $sinks + $count >= $::env(ALARM_LEAF_LOAD) * $drive} { continue }
      set gap [expr {abs([lindex $here 0] - [lindex $place 0]) + abs([lindex $here 1] - [lindex $place 1])}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $net]
      }
    }
    if {$best ne ""} { break }
  }
  if {$best eq ""} {
    utl::error FLW 1021 "no leaf of $gate is left for $name"
  }
  set net [lindex $best 1]
  [$inst findITerm CLK] connect $net
  dict incr added [$net getName]
  puts $report [format "%-40s %-36s %s" $name $gate [$net getName]]
}

# ---------------------------------------------------------------------------
# Leaves of their own
# ---------------------------------------------------------------------------
# Where ALARM_NEW_LEAVES is 1, the new flops join no leaf of the tree but
# take new leaf buffers of ALARM_NEW_LEAF_CELL, at most
# ALARM_NEW_LEAF_SINKS flops each in order along x, each at the centre of
# its flops and fed from the input net of the gate's leaf nearest to
# them, so that it stands at the level of the other leaves. On the
# scripted levels' leaves, sized to their own registers, the new flops'
# far wires left 52 clock pins of the changed top at up to 68.2 ps of
# slew at TT at sign-off at eight sinks a unit of drive (run 110), and 28
# at up to 79.1 ps at four, with new leaves only for the flops left over
# (run 111), where 60 are allowed.
set new_leaves 0
dict for {gate flops} $orphans {
  set flops [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [center [$inst getBBox]] 0] }]]
  for {set first 0} {$first < [llength $flops]} {incr first $::env(ALARM_NEW_LEAF_SINKS)} {
    set part [lmap entry [lrange $flops $first [expr {$first + $::env(ALARM_NEW_LEAF_SINKS) - 1}]] { lindex $entry 0 }]
    set xs [lmap inst $part { lindex [center [$inst getBBox]] 0 }]
    set ys [lmap inst $part { lindex [center [$inst getBBox]] 1 }]
    set here [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set best ""
    foreach leaf [dict get $leaves_of $gate] {
      lassign $leaf net sinks port_sinks place drive
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} { continue }
      set gap [distance $here $place]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap [[$driver findITerm A] getNet]]
      }
    }
    if {$best eq ""} {
      utl::error FLW 1021 "no leaf of $gate is left for its new flops"
    }
    set master [[ord::get_db] findMaster $::env(ALARM_NEW_LEAF_CELL)]
    set leaf [odb::dbInst_create $block $master "alarm_eco_leaf_$new_leaves"]
    set leaf_net [odb::dbNet_create $block "alarm_eco_leaf_${new_leaves}_net"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect [lindex $best 1]
    [$leaf findITerm Y] connect $leaf_net
    $leaf setLocation [expr {[lindex $here 0] - [$master getWidth] / 2}] [expr {[lindex $here 1] - [$master getHeight] / 2}]
    $leaf setPlacementStatus PLACED
    lappend ::alarm_new $leaf
    foreach inst $part {
      [$inst findITerm CLK] connect $leaf_net
      puts $report [format "%-40s %-36s %s" [$inst getName] $gate [$leaf_net getName]]
    }
    dict set added [$leaf_net getName] [llength $part]
    incr new_leaves
  }
}
close $report
utl::info FLW 1022 "[tcl::mathop::+ {*}[dict values $added]] new flops on [dict size $added] leaf nets, $new_leaves of them new"
