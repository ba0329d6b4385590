# ===========================================================================
# cts_post.tcl : memory clocks, port budgets and repair on the tree
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lead  $::env(TOP_MEMORY_CLOCK_LEAD)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Register behind a memory input, through buffers and inverters
proc register_behind {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [output_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Tree nets of the root's own polarity, through buffers and inverter
# pairs. Gates are not entered, because the memories run ungated.
proc tree_nets {root} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {!$inverted} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name]} {
        set flip 0
      } elseif {[string match INV* $name] || [string match CKINV* $name]} {
        set flip 1
      } else {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend queue [list $out [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $found
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------------------
# Memory clock pins onto the register tree
# ---------------------------------------------------------------------------
# Each memory gets a buffer of its own beside its clock pin, fed from the
# tree net that brings the edge about TOP_MEMORY_CLOCK_LEAD before the
# mean arrival at the registers that feed the memory. The lead covers the
# memory's 50 ps hold, so its inputs need no hold buffers. Of the nearest
# nets in the arrival window the one closest to the target is kept, as the
# pin's own load moves the arrival.
set buffer_master [[ord::get_db] findMaster $::env(TOP_MEMORY_CLOCK_BUFFER)]
set gap [expr {round(1.5 * $dbu)}]
set report {}
set index 0
dict for {name net_name} $::memory_clock_nets {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  lassign [centre [$clock_pin getBBox]] pin_x pin_y

  set arrivals {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $clock_pin || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register [register_behind [$iterm getNet]]
    if {$register ne ""} {
      lappend arrivals [get_property [sta_pin [$register findITerm CLK]] arrival_max_rise]
    }
  }
  set root [$block findNet $net_name]
  if {![llength $arrivals]} {
    $clock_pin connect $root
    utl::warn FLW 911 "$name: no register found at its inputs, left on $net_name"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set target [expr {$mean - $lead}]

  set box [$inst getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $gap - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "memory_clock_buffer_$index"]
  set buffer_net [odb::dbNet_create $block "memory_clock_$index"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $clock_pin connect $buffer_net
  $buffer setLocation $x [expr {$pin_y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set buffer_input [$buffer findITerm A]
  incr index

  set candidates {}
  foreach net [tree_nets $root] {
    set driver [output_of $net]
    if {$driver eq ""} {
      continue
    }
    set arrival [get_property [sta_pin $driver] arrival_max_rise]
    if {$arrival < $target - 120 || $arrival > $target - 10} {
      continue
    }
    lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
    lappend candidates [list [expr {abs($driver_x - $x) + abs($driver_y - $pin_y)}] $net]
  }
  if {![llength $candidates]} {
    lappend candidates [list 0 $root]
  }

  set best ""
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 7] {
    set net [lindex $candidate 1]
    $buffer_input connect $net
    estimate_parasitics -placement
    set pin [sta_pin $clock_pin]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set miss [expr {abs($arrival - $target) + max(0.0, $slew - 50.0)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net $arrival $slew]
    }
    $buffer_input disconnect
  }
  lassign $best miss net arrival slew
  $buffer_input connect $net
  set_dont_touch [get_cells [$buffer getName]]
  lappend report [format "%-24s %-28s %7.1f %7.1f %6.1f %6.1f" $name [$net getName] \
    $mean $arrival [expr {$mean - $arrival}] $slew]
}
global_connect
detailed_placement
estimate_parasitics -placement

puts "\nmemory clock pins (ps, slow corner)"
puts [format "%-24s %-28s %7s %7s %6s %6s" memory net registers pin lead slew]
puts [join $report \n]

# ---------------------------------------------------------------------------
# Leaf buffers beside their registers
# ---------------------------------------------------------------------------
# In the pass-through channels the tree builder left every leaf buffer at
# the channel mouth, up to 150 um below its registers, with 350 ps of
# clock slew at the far end. A leaf buffer that stands more than
# TOP_LEAF_REACH from the centre of its loads is moved to that centre, and
# the legalizer finds it a row there. The channel rows are fenced, so a
# buffer whose loads all belong to one fence joins that fence's group,
# or the legalizer puts it straight back at the mouth.
set reach [expr {round($::env(TOP_LEAF_REACH) * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || [$inst isFixed]} {
    continue
  }
  set output [[$inst getMaster] findMTerm Y]
  if {$output eq "NULL"} {
    continue
  }
  set net [[$inst getITerm $output] getNet]
  set xs {}
  set ys {}
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [[$iterm getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
      dict set groups [[$iterm getInst] getGroup] 1
    }
  }
  if {![llength $xs]} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [centre [$inst getBBox]] here_x here_y
  if {abs($x - $here_x) + abs($y - $here_y) > $reach} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set group [lindex [dict keys $groups] 0]
    if {[dict size $groups] == 1 && $group ne "NULL" && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
    incr moved
  }
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 912 "$moved leaf buffers moved to their registers"

# ---------------------------------------------------------------------------
# Port budgets from the built tree
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# Slew and load first, which the flow repairs only before the tree. One
# enable net of a bank gate had been left at 356 ps of slew across the
# strip.
repair_design_helper
repair_timing_helper
source $::env(ORTHOSIE_ROOT)/flow/orthosie/fence_join.tcl
join_load_fences $before
detailed_placement
check_placement -verbose

set added {}
set fenced 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
    if {[$inst getGroup] ne "NULL"} {
      incr fenced
    }
  }
}
puts "\ncells added by repair after the tree, $fenced of them in a fence"
dict for {master count} $added {
  puts [format "  %-28s %5d" $master $count]
}
