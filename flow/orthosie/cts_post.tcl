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
# Repairs of the tree builder's tree
# ---------------------------------------------------------------------------
# Where the clock levels are built by script (TOP_CLOCK_STRUCTURE scripted,
# clock_structure.tcl), the memories, channel spines, port registers and
# slice clock pins already stand where the structure puts them, and every
# scripted cell is kept from change, so none of the passes below runs.
if {$::env(TOP_CLOCK_STRUCTURE) ne "scripted"} {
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
  # half way instead. A tree buffer smaller than
  # TOP_SPINE_BUFFER whose net reaches half that far is given that cell.
  # A channel spine's trunk buffer counts as such a buffer too: in run 38 one
  # stood 118 um up its channel from the tree buffer at the mouth, with
  # 67.4 ps of slew at TT. The pass is made again, up to four times, since
  # a buffer moved half way can leave its own output net as long: run 38's
  # moved core_clk buffer then drove a lone buffer 130 um away (60.1 ps at
  # TT), and in run 41 a repeater stood 145 um from its driver once that
  # had moved (94 ps). A clock gate that far from its driver, and a fenced
  # leaf buffer whatever its load, get a repeater too: in run 64 a cube_clk
  # stage gate stood 173 um from its driver (80.8 ps at TT), and two fenced
  # leaves of 30 registers 145 um up a channel (67 ps).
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

  # A repeater joins its sink's fence only where it stands inside it: a
  # fence member placed outside its region is taken into it by the
  # legalizer, and one of run 40's repeaters went so far that its input
  # read 144 ps of slew at TT.
  proc inside_group {group x y} {
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
      return 0
    }
    foreach box [[$group getRegion] getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
    return 0
  }

  set reach [expr {round($::env(TOP_CLOCK_REACH) * $dbu)}]
  set repeater_index 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set far_sinks {}
    set weak_drivers {}
    foreach net [$block getNets] {
      set driver [output_of $net]
      if {$driver eq "" || ![regexp {^(clkbuf_|clock_spine_buffer_|clock_repeater_)} [[$driver getInst] getName]]} {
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
        if {$distance > $reach && ([regexp {^(clkbuf_|clock_spine_buffer_|clock_repeater_)} [[$iterm getInst] getName]]
                                   || [string match ICG* [[[$iterm getInst] getMaster] getName]])} {
          lappend far_sinks [list $net $iterm [[$driver getInst] getName] $driver_x $driver_y]
        }
      }
    }
    foreach far $far_sinks {
      lassign $far net iterm driver_name driver_x driver_y
      set inst [$iterm getInst]
      set load_pins {}
      foreach load [[[output_of_inst $inst] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend load_pins $load
        }
      }
      set gate [string match ICG* [[$inst getMaster] getName]]
      if {!$gate && [$inst getGroup] eq "NULL"} {
        if {[llength $load_pins] > 4} {
          continue
        }
        set xs [lmap pin $load_pins { lindex [centre [$pin getBBox]] 0 }]
        set ys [lmap pin $load_pins { lindex [centre [$pin getBBox]] 1 }]
        set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + $driver_x) / 2}]
        set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + $driver_y) / 2}]
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        utl::info FLW 915 "[$inst getName]: moved half way to its loads"
      } else {
        lassign [centre [$iterm getBBox]] sink_x sink_y
        set x [expr {($sink_x + $driver_x) / 2}]
        set y [expr {($sink_y + $driver_y) / 2}]
        set repeater [new_clock_buffer "clock_repeater_$repeater_index" $::spine_master $net [list $iterm] $x $y]
        if {[inside_group [$inst getGroup] $x $y]} {
          [$inst getGroup] addInst $repeater
        }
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
    if {![llength $far_sinks]} {
      break
    }
  }

  # A clock gate drives its branch from the smallest gate cell, and in the
  # pass-through channels the branch's first buffer stood up to 70 um away,
  # with 93 ps of slew at its input at TT. A gate with a load more than half
  # TOP_CLOCK_REACH away gets a TOP_SPINE_BUFFER beside its output.
  set gate_index 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [centre [$inst getBBox]] gate_x gate_y
    set sinks {}
    set far 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend sinks $iterm
      lassign [centre [$iterm getBBox]] sink_x sink_y
      if {abs($sink_x - $gate_x) + abs($sink_y - $gate_y) > $reach / 2} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    set buffer [new_clock_buffer "clock_gate_buffer_$gate_index" $::spine_master $net $sinks $gate_x $gate_y]
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst $buffer
    }
    incr gate_index
    utl::info FLW 929 "[$inst getName]: [$::spine_master getName] beside its output"
  }
  detailed_placement
  estimate_parasitics -placement

  # ---------------------------------------------------------------------------
  # Clock slew
  # ---------------------------------------------------------------------------
  # The passes above go by distance, and a net within their reach can still
  # be slow: in run 73 a tree buffer behind a merge gate read 70.3 ps of
  # clock slew at TT on the routed top. A tree net whose loads see more than
  # TOP_CLOCK_SLEW at SS on the estimate, which foretells extraction, hands
  # its farther half of loads to a repeater half way from its driver to
  # their centre. The pass is made again, up to three times.
  for {set pass 0} {$pass < 3} {incr pass} {
    set slow_nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [output_of $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max_rise])}]
        }
      }
      if {$worst > $::env(TOP_CLOCK_SLEW)} {
        lappend slow_nets [list $net $driver $worst]
      }
    }
    if {![llength $slow_nets]} {
      break
    }
    foreach slow $slow_nets {
      lassign $slow net driver worst
      lassign [centre [$driver getBBox]] driver_x driver_y
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [centre [$iterm getBBox]] x y
          lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
        }
      }
      set loads [lsort -integer -index 0 -decreasing $loads]
      set far [lrange $loads 0 [expr {max(0, [llength $loads] / 2 - 1)}]]
      set xs [lmap load $far { lindex $load 2 }]
      set ys [lmap load $far { lindex $load 3 }]
      set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + $driver_x) / 2}]
      set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + $driver_y) / 2}]
      set sinks [lmap load $far { lindex $load 1 }]
      set repeater [new_clock_buffer "clock_repeater_$repeater_index" $::spine_master $net $sinks $x $y]
      set group [[[lindex $sinks 0] getInst] getGroup]
      if {[inside_group $group $x $y]} {
        $group addInst $repeater
      }
      incr repeater_index
      utl::info FLW 932 [format "%s: %.1f ps of clock slew, %d far loads onto a repeater" \
        [$net getName] $worst [llength $sinks]]
    }
    detailed_placement
    estimate_parasitics -placement
  }

  # ---------------------------------------------------------------------------
  # Port register balance
  # ---------------------------------------------------------------------------
  # Port registers must arrive within TOP_PORT_SPREAD of their mean, every
  # cube_clk register among them. The slice registers at the ends of the
  # slice scan chains count too, because no top register lies between them
  # and the scan ports. Each is taken to arrive at the top's arrival on its
  # slice's clock pin plus the slice's mean insertion of those registers,
  # read from the file beside the slice's timing view, plus
  # TOP_SLICE_ROUTE_SHIFT (below). The slice clock pins are aimed first.
  # Then, with the mean of all port registers taken again each round, a
  # leaf whose port registers all arrive more than TOP_PORT_BAND after the
  # mean is fed one buffer nearer the root, and one whose port registers
  # all arrive more than TOP_PORT_BAND before it gets a delay buffer ahead.
  # A core_clk leaf with input-port registers alone is delayed only once it
  # is TOP_PORT_INPUT_BAND before the mean, because every ps of delay there
  # comes back as hold buffers on the inputs, whose minimum delay is 0 ps
  # from the mean arrival. The cube_clk registers are all port registers,
  # and the late leaves of its pass-through tree can seldom be fed nearer
  # the root, so its input-port registers take the common band.
  source $::env(ORTHOSIE_ROOT)/flow/orthosie/port_registers.tcl
  set band $::env(TOP_PORT_BAND)
  set input_band $::env(TOP_PORT_INPUT_BAND)
  set slew_limit $::env(TOP_PORT_SLEW)
  set delay_master [[ord::get_db] findMaster $::env(TOP_PORT_DELAY_BUFFER)]
  set delay_index 0

  if {![file readable $::env(SLICE_CLOCK_FILE)]} {
    utl::error FLW 918 "slice clock insertion $::env(SLICE_CLOCK_FILE) not found"
  }
  set handle [open $::env(SLICE_CLOCK_FILE)]
  set slice_clock [string trim [read $handle]]
  close $handle
  if {[llength $slice_clock] % 2 || ![dict exists $slice_clock scan_late] || ![string is double -strict [dict get $slice_clock scan_late]]} {
    utl::error FLW 919 "no scan_late insertion in $::env(SLICE_CLOCK_FILE)"
  }
  set slice_insertion [dict get $slice_clock scan_late]

  # A late leaf is fed one buffer nearer the root. Where a clock gate lies
  # ahead of the leaf, the gate's own clock input moves instead, so the
  # registers keep their gate. Inverters are not passed, for the polarity.
  proc clock_tap_ahead {leaf} {
    set cell $leaf
    for {set depth 0} {$depth < 3} {incr depth} {
      set gate [string match ICG* [[$cell getMaster] getName]]
      set input [$cell findITerm [expr {$gate ? "CLK" : "A"}]]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
      }
      set net [$input getNet]
      set driver [output_of $net]
      if {$driver eq ""} {
        return ""
      }
      set ahead [$driver getInst]
      set master [[$ahead getMaster] getName]
      if {[string match ICG* $master]} {
        set cell $ahead
        continue
      }
      if {![string match BUF* $master] || [[$ahead findITerm A] getNet] eq "NULL"} {
        return ""
      }
      set upstream [[$ahead findITerm A] getNet]
      $input disconnect
      $input connect $upstream
      return [list $input $net $upstream]
    }
    return ""
  }

  proc late_arrival {iterm} {
    get_property [sta_pin $iterm] arrival_max_rise
  }

  proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
  }

  proc sink_arrivals {sinks} {
    lmap sink $sinks { expr {[late_arrival [lindex $sink 0]] + [lindex $sink 1]} }
  }

  lassign [port_cones {cube_in_* cube_out_* cube_rst_n}] cube_registers
  set port_sets [list cube_clk $cube_registers {}]
  set core_patterns {fft_* msk_* cln_* core_rst_n scan_in* scan_out*}
  lassign [port_cones $core_patterns] core_registers core_block_pins
  set core_registers [dict remove $core_registers {*}[dict keys $cube_registers]]
  lappend port_sets core_clk $core_registers $core_block_pins
  set output_registers [port_registers $core_patterns OUTPUT]

  # Slice clock pins
  # The tree builder leaves the four slice clock pins up to 40 ps apart,
  # which the slices' scan chain ends carry into the top's spread. Each pin
  # is aimed where its scan chain ends arrive TOP_SLICE_ROUTE_SHIFT before
  # the mean of the top's own core_clk port registers (route.mk: the
  # estimate's error between the two, now none). A pin more than
  # TOP_SLICE_CLOCK_SPREAD from its aim gets a buffer of its own, fed from
  # its net or from up to two buffers nearer the root, in the size of
  # TOP_SLICE_CLOCK_BUFFERS that brings it nearest the aim, or none where
  # none comes nearer. A feed is passed over where it moves the mean of
  # the top's port registers by more than 2 ps, as a load on a net near the
  # root makes every core_clk register later, or where it leaves more than
  # TOP_PORT_SLEW of slew at the buffer or the pin. The buffer stands
  # beside the pin's driver, because a place between the two can lie
  # inside the slice, and the legalizer then takes it far away.
  proc net_ahead {net} {
    set driver [output_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set ahead [output_of [$input getNet]]
    if {$ahead eq "" || ![string match BUF* [[[$ahead getInst] getMaster] getName]]} {
      return ""
    }
    return [$input getNet]
  }

  set slice_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm core_clk] ne "NULL" && [[$inst findITerm core_clk] getNet] ne "NULL"} {
      lappend slice_clock_pins [$inst findITerm core_clk]
    }
  }
  set slice_buffers [lmap name $::env(TOP_SLICE_CLOCK_BUFFERS) { [ord::get_db] findMaster $name }]
  set slice_shift $::env(TOP_SLICE_ROUTE_SHIFT)
  set core_pins [lsearch -all -inline -not [dict values $core_registers] NULL]
  set core_mean [mean_of [lmap iterm $core_pins { late_arrival $iterm }]]
  set slice_target [expr {$core_mean - $slice_shift - $slice_insertion}]
  set slice_arrivals [lmap pin $slice_clock_pins { late_arrival $pin }]
  puts [format "\nslice clock pins (ps, slow corner, late arrival, aim %.1f)" $slice_target]
  foreach pin $slice_clock_pins before $slice_arrivals {
    set name [[$pin getInst] getName]
    if {abs($before - $slice_target) <= $::env(TOP_SLICE_CLOCK_SPREAD)} {
      puts [format "%-10s %7.1f" $name $before]
      continue
    }
    set net [$pin getNet]
    lassign [centre [[[output_of $net] getInst] getBBox]] driver_x driver_y
    set buffer [new_clock_buffer "slice_clock_buffer_$name" [lindex $slice_buffers 0] $net [list $pin] $driver_x $driver_y]
    set sources [list $net]
    foreach step {1 2} {
      set ahead [net_ahead [lindex $sources end]]
      if {$ahead eq ""} {
        break
      }
      lappend sources $ahead
    }
    set best [list "" "" [expr {abs($before - $slice_target)}] $before]
    foreach source $sources {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $source
      foreach master $slice_buffers {
        $buffer swapMaster $master
        estimate_parasitics -placement
        set after [late_arrival $pin]
        set moved [expr {[mean_of [lmap iterm $core_pins { late_arrival $iterm }]] - $core_mean}]
        set slew [expr {max([get_property [sta_pin [$buffer findITerm A]] slew_max_rise],
                            [get_property [sta_pin $pin] slew_max_rise])}]
        if {abs($after - $slice_target) < [lindex $best 2] && abs($moved) <= 2.0 && $slew <= $::env(TOP_PORT_SLEW)} {
          set best [list $source $master [expr {abs($after - $slice_target)}] $after]
        }
      }
    }
    lassign $best source master miss after
    [$buffer findITerm A] disconnect
    if {$source eq ""} {
      set buffered [[$buffer findITerm Y] getNet]
      $pin disconnect
      $pin connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffered
      puts [format "%-10s %7.1f, left" $name $before]
    } else {
      [$buffer findITerm A] connect $source
      $buffer swapMaster $master
      puts [format "%-10s %7.1f to %7.1f, %s from %s" $name $before $after [$master getName] [$source getName]]
    }
  }
  detailed_placement
  estimate_parasitics -placement

  puts "\nport registers (ps, slow corner, late arrival)"
  puts [format "%-9s %-7s %-7s %6s %7s %7s %7s %7s %7s" clock round group count min mean max early late]
  foreach {clock registers block_pins} $port_sets {
    # Sinks as clock pin, added insertion and whether on inputs alone
    set sinks {}
    dict for {name iterm} $registers {
      if {$iterm ne "NULL"} {
        lappend sinks [list $iterm 0.0 [expr {$clock eq "core_clk" && ![dict exists $output_registers $name]}]]
      }
    }
    set top_count [llength $sinks]
    if {!$top_count} {
      utl::error FLW 924 "no $clock port registers found"
    }
    dict for {name iterm} $block_pins {
      set clock_pin [[$iterm getInst] findITerm core_clk]
      if {$clock_pin eq "NULL"} {
        utl::error FLW 925 "$name: its block has no core_clk pin"
      }
      lappend sinks [list $clock_pin [expr {$slice_insertion + $slice_shift}] 0]
    }

    for {set round 0} {$round <= 10} {incr round} {
      set arrivals [sink_arrivals $sinks]
      set mean [mean_of $arrivals]
      foreach {group first last} [list top 0 [expr {$top_count - 1}] slices $top_count end] {
        set values [lrange $arrivals $first $last]
        if {[llength $values]} {
          puts [format "%-9s %-7s %-7s %6d %7.1f %7.1f %7.1f %7.1f %7.1f" $clock $round $group [llength $values] \
            [tcl::mathfunc::min {*}$values] [mean_of $values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
        }
      }
      if {$round == 10} {
        break
      }

      set leaves {}
      foreach sink [lrange $sinks 0 [expr {$top_count - 1}]] {
        set driver [output_of [[lindex $sink 0] getNet]]
        if {$driver ne ""} {
          dict lappend leaves [[$driver getInst] getName] $sink
        }
      }

      # A move is kept only where it brings the leaf nearer the mean, leaves
      # every port register before the latest plus 5 ps or TOP_PORT_BAND
      # after the mean, whichever is later, and leaves at most TOP_PORT_SLEW
      # of slew at every pin of the net that now feeds the moved pin, since a
      # leaf fed from a trunk net slowed the trunk's other loads to 72 ps at
      # TT. A wide leaf fed from a small buffer can
      # make every sink behind that buffer hundreds of ps late.
      set changed 0
      dict for {name leaf_sinks} $leaves {
        set leaf_arrivals [sink_arrivals $leaf_sinks]
        set offset [expr {[mean_of $leaf_arrivals] - $mean}]
        set input_only [expr {[lsearch -index 2 $leaf_sinks 0] < 0}]
        set leaf [$block findInst $name]
        set move ""
        if {[tcl::mathfunc::min {*}$leaf_arrivals] - $mean > $band} {
          set move [clock_tap_ahead $leaf]
          set kind "fed nearer the root"
        } elseif {$mean - [tcl::mathfunc::max {*}$leaf_arrivals] > ($input_only ? $input_band : $band)
                  && [$leaf getMaster] ne "NULL" && [[$leaf getMaster] isCore] && [$leaf findITerm A] ne "NULL"} {
          set leaf_input [$leaf findITerm A]
          lassign [centre [$leaf getBBox]] x y
          set buffer [new_clock_buffer "port_clock_delay_$delay_index" $delay_master [$leaf_input getNet] \
            [list $leaf_input] $x $y]
          incr delay_index
          if {[$leaf getGroup] ne "NULL"} {
            [$leaf getGroup] addInst $buffer
          }
          set move [list $leaf_input [[$buffer findITerm A] getNet] $buffer]
          set kind "delay buffer added"
        }
        if {$move eq ""} {
          continue
        }
        estimate_parasitics -placement
        set after [sink_arrivals $sinks]
        set moved [expr {[mean_of [sink_arrivals $leaf_sinks]] - $mean}]
        set bound [expr {max([tcl::mathfunc::max {*}$arrivals] + 5.0, $mean + $band)}]
        set slew 0.0
        foreach load [[[lindex $move 0] getNet] getITerms] {
          if {[$load isInputSignal]} {
            set slew [expr {max($slew, [get_property [sta_pin $load] slew_max_rise])}]
          }
        }
        if {[tcl::mathfunc::max {*}$after] <= $bound && $slew <= $slew_limit
            && abs($moved) < abs($offset)} {
          utl::info FLW 927 [format "%s: %+.1f ps from the mean %s port register (%.1f ps) to %+.1f ps, %s" \
            $name $offset $clock $mean $moved $kind]
          incr changed
          set arrivals $after
          continue
        }
        utl::info FLW 928 [format "%s: %+.1f ps from the mean %s port register, left, as %s it went to %+.1f ps, the latest to %+.1f ps and its clock slew to %.1f ps" \
          $name $offset $clock $kind $moved [expr {[tcl::mathfunc::max {*}$after] - $mean}] $slew]
        lassign $move input original added
        $input disconnect
        $input connect $original
        if {[string match port_clock_delay_* [$added getName]]} {
          set added_net [[$added findITerm Y] getNet]
          odb::dbInst_destroy $added
          odb::dbNet_destroy $added_net
        }
        estimate_parasitics -placement
      }
      if {!$changed} {
        break
      }
      detailed_placement
      estimate_parasitics -placement
    }
    set worst [tcl::mathfunc::max {*}[lmap value $arrivals { expr {abs($value - $mean)} }]]
    if {$worst > $::env(TOP_PORT_SPREAD)} {
      utl::warn FLW 926 [format "%s port register %.1f ps from the mean after the balance" $clock $worst]
    }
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

# A port net whose one load is its port buffer keeps it alone: in run 84
# this repair put a synchronizer's reset pin straight on core_rst_n,
# beside its port buffer, which sign-off's port buffer check fails. Port
# nets without a buffer, as of the scan inputs, stay free.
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

# Slew and load first, which the flow repairs only before the tree. One
# enable net of a bank gate had been left at 356 ps of slew across the
# strip.
if {$::env(TOP_CLOCK_STRUCTURE) eq "scripted"} {
  source $::env(ORTHOSIE_ROOT)/flow/common/sink_lock.tcl
  set register_masters [sink_lock_masters]
  set locked [sink_lock $register_masters]
}
repair_design_helper
# Setup only. Hold is repaired on the global routes, whose wires come
# close to the routed ones. Repaired here on the placement's estimate, it
# took twice the buffers that the routed paths needed.
repair_timing_helper -setup
source $::env(ORTHOSIE_ROOT)/flow/common/fence_join.tcl
join_load_fences $before
if {$::env(TOP_CLOCK_STRUCTURE) eq "scripted"} {
  set locked [sink_free_changed $locked $register_masters]
  detailed_placement
  sink_unlock $locked
} else {
  detailed_placement
}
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
