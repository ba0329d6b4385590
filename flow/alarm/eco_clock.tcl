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
close $report
utl::info FLW 1022 "[tcl::mathop::+ {*}[dict values $added]] new flops on [dict size $added] leaf nets"
