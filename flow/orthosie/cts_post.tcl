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

proc output_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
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
# Channel spines
# ---------------------------------------------------------------------------
# With the leaf buffers beside their registers, the net above them ran
# the 150 um length of a pass-through channel from a driver at its mouth,
# with up to 139 ps of slew at the far leaves and the near leaves 40 ps
# early. A net whose leaves span, or lie from its driver, more than
# TOP_SPINE_SPAN now drives one buffer at the middle of its leaves,
# which drives one buffer at the middle of each half. The new buffers join
# the fence of the leaves, of which a leaf at the mouth may stand outside.
set spine_span [expr {round($::env(TOP_SPINE_SPAN) * $dbu)}]
set ::spine_master [[ord::get_db] findMaster $::env(TOP_SPINE_BUFFER)]
set ::spine_index 0

proc spine_buffer {input_net sinks group} {
  set spine_master $::spine_master
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [centre [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set buffer [odb::dbInst_create $block $spine_master "clock_spine_buffer_$::spine_index"]
  set net [odb::dbNet_create $block "clock_spine_$::spine_index"]
  incr ::spine_index
  $net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $input_net
  $buffer setLocation [expr {$x - [$spine_master getWidth] / 2}] [expr {$y - [$spine_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  return $net
}

set spines {}
foreach net [$block getNets] {
  set driver [output_of $net]
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set sinks {}
  set all_leaves 1
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
      set all_leaves 0
      break
    }
    lappend sinks $iterm
    if {[[$iterm getInst] getGroup] ne "NULL"} {
      dict set groups [[$iterm getInst] getGroup] 1
    }
  }
  if {!$all_leaves || [llength $sinks] < 4 || [dict size $groups] != 1} {
    continue
  }
  set ys [lmap iterm $sinks { lindex [centre [[$iterm getInst] getBBox]] 1 }]
  lassign [centre [$driver getBBox]] driver_x driver_y
  set reach 0
  foreach iterm $sinks {
    lassign [centre [[$iterm getInst] getBBox]] x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $spine_span || $reach > $spine_span} {
    lappend spines [list $net $sinks [lindex [dict keys $groups] 0]]
  }
}
foreach spine $spines {
  lassign $spine net sinks group
  set trunk [spine_buffer $net $sinks $group]
  set ordered [lsort -command {apply {{a b} {
    expr {[lindex [centre [[$a getInst] getBBox]] 1] - [lindex [centre [[$b getInst] getBBox]] 1]}
  }}} $sinks]
  set half [expr {[llength $ordered] / 2}]
  spine_buffer $trunk [lrange $ordered 0 [expr {$half - 1}]] $group
  spine_buffer $trunk [lrange $ordered $half end] $group
  utl::info FLW 913 "[$net getName]: [llength $sinks] leaf buffers behind a trunk and two branch buffers"
}
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Far clock sinks
# ---------------------------------------------------------------------------
# The tree builder left a few nets that run 100 to 170 um from a tree
# buffer to a lone buffer (the leaf of a slice clock pin, the one in front
# of a stage gate), with 64 to 102 ps of slew there at TT. Such a buffer
# is moved half way to its loads, which splits the wire in two without a
# cell more. One that is fenced into a channel stays, and gets a repeater
# half way instead. A tree buffer smaller than TOP_SPINE_BUFFER whose net
# reaches half that far is given that cell.
proc new_clock_buffer {name master input_net sinks x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $input_net
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set reach [expr {round($::env(TOP_CLOCK_REACH) * $dbu)}]
set far_sinks {}
set weak_drivers {}
foreach net [$block getNets] {
  set driver [output_of $net]
  if {$driver eq "" || ![regexp {^(clkbuf_|clock_spine_buffer_)} [[$driver getInst] getName]]} {
    continue
  }
  lassign [centre [$driver getBBox]] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [centre [$iterm getBBox]] sink_x sink_y
    set distance [expr {abs($sink_x - $driver_x) + abs($sink_y - $driver_y)}]
    if {$distance > $reach / 2} {
      dict set weak_drivers [$driver getInst] 1
    }
    if {$distance > $reach && [string match clkbuf_* [[$iterm getInst] getName]]} {
      lappend far_sinks [list $net $iterm [[$driver getInst] getName] $driver_x $driver_y]
    }
  }
}
set repeater_index 0
foreach far $far_sinks {
  lassign $far net iterm driver_name driver_x driver_y
  set inst [$iterm getInst]
  set load_pins {}
  foreach load [[[output_of_inst $inst] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend load_pins $load
    }
  }
  if {[llength $load_pins] > 4} {
    continue
  }
  set xs [lmap pin $load_pins { lindex [centre [$pin getBBox]] 0 }]
  set ys [lmap pin $load_pins { lindex [centre [$pin getBBox]] 1 }]
  set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + $driver_x) / 2}]
  set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + $driver_y) / 2}]
  if {[$inst getGroup] eq "NULL"} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    utl::info FLW 915 "[$inst getName]: moved half way to its loads"
  } else {
    lassign [centre [$iterm getBBox]] sink_x sink_y
    new_clock_buffer "clock_repeater_$repeater_index" $::spine_master $net [list $iterm] \
      [expr {($sink_x + $driver_x) / 2}] [expr {($sink_y + $driver_y) / 2}]
    incr repeater_index
    utl::info FLW 916 "[$inst getName]: repeater half way from $driver_name"
  }
}
foreach inst [dict keys $weak_drivers] {
  set master [$inst getMaster]
  if {[string match BUF* [$master getName]] && [$master getWidth] < [$::spine_master getWidth]} {
    $inst swapMaster $::spine_master
    utl::info FLW 917 "[$inst getName]: [$master getName] to [$::spine_master getName]"
  }
}
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Port register balance
# ---------------------------------------------------------------------------
# Port registers must arrive within 30 ps of their mean, every cube_clk
# register among them. A leaf whose port registers all arrive more than
# TOP_PORT_SPREAD before the latest port register gets a delay buffer
# ahead of it, one a round, so that the spread closes from below. The
# latest arrival is taken once, before any buffer goes in. Registers in
# the slices are not seen here.
source $::env(ORTHOSIE_ROOT)/flow/orthosie/port_registers.tcl
set spread $::env(TOP_PORT_SPREAD)
set delay_master [[ord::get_db] findMaster $::env(TOP_PORT_DELAY_BUFFER)]
set delay_index 0
set registers_by_name {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
    dict set registers_by_name [string map {\\ ""} "[$inst getName]/CLK"] [$inst findITerm CLK]
  }
}
foreach {clock patterns} {
  core_clk {fft_* msk_* cln_* core_rst_n}
  cube_clk {cube_in_* cube_out_* cube_rst_n}
} {
  set pins {}
  foreach name [dict keys [port_registers $patterns]] {
    if {[dict exists $registers_by_name $name]} {
      lappend pins [sta_pin [dict get $registers_by_name $name]]
    }
  }
  if {![llength $pins]} {
    continue
  }
  set latest [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
  for {set round 0} {$round < 6} {incr round} {
    set leaves {}
    foreach pin $pins {
      set driver [output_of [[sta::sta_to_db_pin $pin] getNet]]
      if {$driver ne ""} {
        dict lappend leaves [[$driver getInst] getName] [get_property $pin arrival_max_rise]
      }
    }
    set added 0
    dict for {name leaf_arrivals} $leaves {
      set early [expr {$latest - [tcl::mathfunc::max {*}$leaf_arrivals]}]
      set leaf [$block findInst $name]
      set leaf_input [$leaf findITerm A]
      if {$early <= $spread || ![[$leaf getMaster] isCore] || $leaf_input eq "NULL"} {
        continue
      }
      lassign [centre [$leaf getBBox]] x y
      set buffer [new_clock_buffer "port_clock_delay_$delay_index" $delay_master [$leaf_input getNet] \
        [list $leaf_input] $x $y]
      incr delay_index
      if {[$leaf getGroup] ne "NULL"} {
        [$leaf getGroup] addInst $buffer
      }
      utl::info FLW 914 [format "%s: %.1f ps before the latest %s port register (%.1f ps), delay buffer added" \
        $name $early $clock $latest]
      incr added
    }
    if {!$added} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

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
