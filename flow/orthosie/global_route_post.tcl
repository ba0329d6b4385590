# ===========================================================================
# global_route_post.tcl : timing repair on the global routes
# ===========================================================================

# The flow's own repair at this stage is off (route.mk), because its design
# repair buffers hundreds of nets over the slices. Setup and hold are
# repaired here on the global-route parasitics, with the new buffers kept
# in the fences of their loads.
source $::env(ORTHOSIE_ROOT)/flow/common/fence_join.tcl
source $::env(ORTHOSIE_ROOT)/flow/common/hold_delay_cells.tcl

# The scripted clock levels' port register band, on these routes; the
# registers are then held in place through each legalization below
# (sink_lock.tcl)
proc legalize {masters} {
  if {$::env(TOP_CLOCK_STRUCTURE) eq "scripted"} {
    set ::sink_locked [sink_free_changed $::sink_locked $masters]
  }
  detailed_placement
}
set register_masters {}
set ::sink_locked {}
if {$::env(TOP_CLOCK_STRUCTURE) eq "scripted"} {
  source $::env(ORTHOSIE_ROOT)/flow/common/sink_lock.tcl
  source $::env(ORTHOSIE_ROOT)/flow/orthosie/clock_port_band.tcl
  set register_masters [sink_lock_masters]
  set ::sink_locked [sink_lock $register_masters]
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# A port net whose one load is its port buffer keeps it alone here too
# (cts_post.tcl). Port nets without a buffer, as of the scan inputs, stay
# free for hold buffers.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}

global_route -start_incremental
estimate_parasitics -global_routing
repair_timing_helper -setup

# Hold buffers must leave the setup margin of the repair on the routed
# wires (route.mk). Repaired together with setup at the flow's 5 ps, run
# 65 put two hold buffers (73 ps) on the path from msk_ready to the mask's
# pin gate, whose enable flat timing then read 6.1 ps short at SS, and run
# 75 left the flow 2.2 ps of setup on msk_ready to the mask's registers.
hold_delay_cells_free
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -setup_margin $::env(ROUTED_SETUP_SLACK_MARGIN) -verbose
hold_delay_cells_bar

# Long signal wires
# The design repair runs only before the tree, and the legalizer can then
# take its buffers far apart: in run 76 one buffer drove the next 414 um
# away, 445 ps of slew at SS against the sign-off limit of 320 ps, and in
# run 84 a net that read 250 ps here read 338 ps at sign-off. A net
# whose loads see more than TOP_SIGNAL_SLEW hands its farther half of
# loads to a repeater half way from its driver to their centre.
set repeater_master [[ord::get_db] findMaster $::env(TOP_SPINE_BUFFER)]
set signal_repeaters 0
for {set pass 0} {$pass < 3} {incr pass} {
  set slow_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
    if {$worst > $::env(TOP_SIGNAL_SLEW)} {
      lappend slow_nets [list $net $driver $worst]
    }
  }
  if {![llength $slow_nets]} {
    break
  }
  foreach slow $slow_nets {
    lassign $slow net driver worst
    set box [[$driver getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
      }
    }
    set loads [lsort -integer -index 0 -decreasing $loads]
    set far [lrange $loads 0 [expr {max(0, [llength $loads] / 2 - 1)}]]
    set x [expr {([tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / [llength $far] + $driver_x) / 2}]
    set y [expr {([tcl::mathop::+ {*}[lmap load $far { lindex $load 3 }]] / [llength $far] + $driver_y) / 2}]
    set repeater [odb::dbInst_create $block $repeater_master "signal_repeater_$signal_repeaters"]
    set repeated [odb::dbNet_create $block "signal_repeater_net_$signal_repeaters"]
    incr signal_repeaters
    foreach load $far {
      [lindex $load 1] disconnect
      [lindex $load 1] connect $repeated
    }
    [$repeater findITerm Y] connect $repeated
    [$repeater findITerm A] connect $net
    $repeater setLocation [expr {$x - [$repeater_master getWidth] / 2}] [expr {$y - [$repeater_master getHeight] / 2}]
    $repeater setPlacementStatus PLACED

    # The repeater joins its loads' fence only where it stands inside it,
    # or the legalizer takes it back beside the loads (run 77)
    set group [[[lindex $far 0 1] getInst] getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
      foreach region_box [[$group getRegion] getBoundaries] {
        if {$x >= [$region_box xMin] && $x <= [$region_box xMax] && $y >= [$region_box yMin] && $y <= [$region_box yMax]} {
          $group addInst $repeater
          break
        }
      }
    }
    dict set before [$repeater getName] 1
    utl::info FLW 933 [format "%s: %.1f ps of slew, %d far loads onto a repeater" [$net getName] $worst [llength $far]]
  }
  legalize $register_masters
  estimate_parasitics -global_routing
}
join_load_fences $before
legalize $register_masters
if {$::env(TOP_CLOCK_STRUCTURE) eq "scripted"} {
  sink_unlock $::sink_locked
}
global_route -end_incremental
estimate_parasitics -global_routing

set added 0
set fenced 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
    if {[$inst getGroup] ne "NULL"} {
      incr fenced
    }
  }
}
utl::info FLW 920 "$added cells added by repair on the global routes, $fenced of them in a fence"
