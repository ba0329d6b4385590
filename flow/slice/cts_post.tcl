# ===========================================================================
# cts_post.tcl : macro clocks, port budgets and repair on the tree
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lead  $::env(SLICE_MACRO_CLOCK_LEAD)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------
proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The register that drives a macro input, through buffers and inverters
proc register_behind {net} {
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} { return $inst }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Nets reached from the root through the tree's buffers alone, so that a
# macro keeps the clock and the gating of its own net
proc tree_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} { continue }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found $out
        lappend queue $out
      }
    }
  }
  return $found
}

# Largest rising slew at the loads of a net
proc net_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [sta_pin $iterm] slew_max_rise])}]
    }
  }
  return $slew
}

# Late arrival at each load of a net, by pin name
proc load_arrivals {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        [get_property [sta_pin $iterm] arrival_max_rise]
    }
  }
  return $arrivals
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------------------
# Macro clocks
# ---------------------------------------------------------------------------
# Where the clock levels are built by script (SLICE_CLOCK_STRUCTURE
# scripted, clock_structure.tcl), the macros already hang on a branch of
# their own and their lead is only read here. Otherwise they are hung on
# the tree that the tree builder built, as below.
if {$::env(SLICE_CLOCK_STRUCTURE) eq "scripted"} {
  # ---------------------------------------------------------------------------
  # Macro clock lead
  # ---------------------------------------------------------------------------
  # The macros hang on a branch of their own off the root gate's net
  # (clock_structure.tcl). Each macro's lead is read here against the mean
  # arrival at the registers that drive its inputs, at the slow corner.
  set report {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set clock_pin [$inst findITerm clk]
    set arrivals {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || $iterm eq $clock_pin} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      set register [register_behind $net]
      if {$register eq ""} { continue }
      lappend arrivals [get_property [sta_pin [$register findITerm CLK]] arrival_max_rise]
    }
    if {![llength $arrivals]} {
      utl::warn FLW 902 "[$inst getName]: no register found on its inputs"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set pin [sta_pin $clock_pin]
    set arrival [get_property $pin arrival_max_rise]
    lappend report [format "%-56s %7.1f %7.1f %6.1f %6.1f" [$inst getName] $mean $arrival \
      [expr {$mean - $arrival}] [get_property $pin slew_max_rise]]
  }
  puts "\nmacro clock pins (ps, slow corner; aim $lead ps of lead)"
  puts [format "%-56s %7s %7s %6s %6s" macro registers pin lead slew]
  puts [join $report \n]
} else {
  # ---------------------------------------------------------------------------
  # Macro clock pins onto the register tree
  # ---------------------------------------------------------------------------
  # Each macro gets a buffer of its own beside its clock pin, fed from the
  # tree net, of the macro's own clock, that brings the edge to the pin
  # about SLICE_MACRO_CLOCK_LEAD before the mean arrival at the registers
  # that drive the macro. The macro's 50 ps hold is then covered by that
  # lead and not by hold buffers. The nearest 16 nets in the arrival window
  # are tried, and the one that comes closest to the target is kept. The
  # pin's 25 fF on a tree net far away would give a slow edge. A feed whose
  # loads, the new buffer's input among them, see more than
  # SLICE_CLOCK_SLEW of slew counts ten times its excess against it: the
  # buffer stands at the macro's edge, and in run 42, and again in run 55,
  # the feeds chosen by arrival alone left up to 70 ps at that input at TT,
  # over the project clock check's 60 ps. A feed that makes any of its own
  # loads more than 2 ps later counts ten times the excess too: in run 56
  # three macro buffers on one net under the wake gate made a group gate
  # below it late, and its registers spread over 63 ps at SS. A lead more
  # than 5 ps short of the aim counts ten times its shortfall as well,
  # because a short lead costs hold buffers at FF and a long one only setup
  # slack that the macro paths have: run 57's feeds, chosen without it, gave
  # leads of 52 to 111 ps, and 127 hold buffers stood in front of three
  # macros. Slew over the bound counts a hundred times its excess, so that
  # no lead is bought with it: with ten times, run 66 took a feed of 81 ps.
  # Where the lead still comes out more than 5 ps short, a relay buffer half
  # way from an earlier feed is tried: run 68 left two state macros at 64 ps
  # and one at 55 ps without it.
  set buffer_master [[ord::get_db] findMaster $::env(SLICE_MACRO_CLOCK_BUFFER)]
  set offset [expr {round(1.5 * $dbu)}]
  set report {}
  set index 0
  dict for {name net_name} $::macro_clock_nets {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm clk]
    lassign [centre [$clock_pin getBBox]] pin_x pin_y

    set arrivals {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || $iterm eq $clock_pin} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      set register [register_behind $net]
      if {$register eq ""} { continue }
      lappend arrivals [get_property [sta_pin [$register findITerm CLK]] arrival_max_rise]
    }
    set root [$block findNet $net_name]
    if {![llength $arrivals]} {
      $clock_pin connect $root
      utl::warn FLW 902 "$name: no register found on its inputs, left on $net_name"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set target [expr {$mean - $lead}]

    # Buffer just outside the pin edge, left for the placer to legalize
    set box [$inst getBBox]
    set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $offset - [$buffer_master getWidth] : [$box xMax] + $offset}]
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
    set buffer_net [odb::dbNet_create $block "macro_clock_$index"]
    $buffer_net setSigType CLOCK
    [$buffer findITerm Y] connect $buffer_net
    $clock_pin connect $buffer_net
    $buffer setLocation $x [expr {$pin_y - [$buffer_master getHeight]}]
    $buffer setPlacementStatus PLACED
    set buffer_input [$buffer findITerm A]
    incr index

    set candidates {}
    foreach net [tree_nets $root] {
      set driver [driver_of $net]
      if {$driver eq "" || [string match macro_clock_* [$net getName]]} { continue }
      set arrival [get_property [sta_pin $driver] arrival_max_rise]
      if {$arrival < $target - 120 || $arrival > $target - 10} { continue }
      lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
      lappend candidates [list [expr {abs($driver_x - $x) + abs($driver_y - $pin_y)}] $net]
    }
    if {![llength $candidates]} {
      lappend candidates [list 0 $root]
    }

    set best ""
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 15] {
      set net [lindex $candidate 1]
      set loads_before [load_arrivals $net]
      $buffer_input connect $net
      estimate_parasitics -placement
      set delayed 0.0
      dict for {load_name arrival} [load_arrivals $net] {
        if {[dict exists $loads_before $load_name]} {
          set delayed [expr {max($delayed, $arrival - [dict get $loads_before $load_name])}]
        }
      }
      set pin [sta_pin $clock_pin]
      set arrival [get_property $pin arrival_max_rise]
      set slew [get_property $pin slew_max_rise]
      set feed_slew [net_slew $net]
      set miss [expr {abs($arrival - $target) + max(0.0, $slew - 50.0)
                      + 10.0 * max(0.0, $arrival - $target - 5.0)
                      + 100.0 * max(0.0, $feed_slew - $::env(SLICE_CLOCK_SLEW))
                      + 10.0 * max(0.0, $delayed - 2.0)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $net $arrival $slew $feed_slew $delayed]
      }
      $buffer_input disconnect
    }
    lassign $best miss net arrival slew feed_slew delayed

    # Relay for a lead still short: a second buffer half way from an
    # earlier feed, which takes the long wire off the macro buffer's input
    if {$arrival - $target > 5.0} {
      set relay [odb::dbInst_create $block $buffer_master "macro_clock_relay_$index"]
      set relay_net [odb::dbNet_create $block "macro_clock_relay_net_$index"]
      $relay_net setSigType CLOCK
      [$relay findITerm Y] connect $relay_net
      $buffer_input connect $relay_net
      set relay_input [$relay findITerm A]
      set relay_best ""
      foreach net_candidate [tree_nets $root] {
        set driver [driver_of $net_candidate]
        if {$driver eq "" || [string match macro_clock_* [$net_candidate getName]]} { continue }
        set feed_arrival [get_property [sta_pin $driver] arrival_max_rise]
        if {$feed_arrival < $target - 150 || $feed_arrival > $target - 40} { continue }
        lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
        $relay setLocation [expr {($driver_x + $x) / 2}] [expr {($driver_y + $pin_y) / 2}]
        $relay setPlacementStatus PLACED
        set loads_before [load_arrivals $net_candidate]
        $relay_input connect $net_candidate
        estimate_parasitics -placement
        set relay_delayed 0.0
        dict for {load_name load_arrival} [load_arrivals $net_candidate] {
          if {[dict exists $loads_before $load_name]} {
            set relay_delayed [expr {max($relay_delayed, $load_arrival - [dict get $loads_before $load_name])}]
          }
        }
        set pin [sta_pin $clock_pin]
        set relay_arrival [get_property $pin arrival_max_rise]
        set relay_slew [get_property $pin slew_max_rise]
        set relay_feed [expr {max([net_slew $net_candidate], [net_slew $relay_net])}]
        set relay_miss [expr {abs($relay_arrival - $target) + max(0.0, $relay_slew - 50.0)
                              + 10.0 * max(0.0, $relay_arrival - $target - 5.0)
                              + 100.0 * max(0.0, $relay_feed - $::env(SLICE_CLOCK_SLEW))
                              + 10.0 * max(0.0, $relay_delayed - 2.0)}]
        if {$relay_miss < $miss && ($relay_best eq "" || $relay_miss < [lindex $relay_best 0])} {
          set relay_best [list $relay_miss $net_candidate $relay_arrival $relay_slew $relay_feed $relay_delayed \
            [$relay getLocation]]
        }
        $relay_input disconnect
      }
      if {$relay_best ne ""} {
        lassign $relay_best miss net arrival slew feed_slew delayed location
        $relay setLocation {*}$location
        $relay_input connect $net
        set_dont_touch [get_cells [$relay getName]]
        set net $relay_net
      } else {
        $buffer_input disconnect
        odb::dbInst_destroy $relay
        odb::dbNet_destroy $relay_net
      }
    }
    if {[$buffer_input getNet] eq "NULL"} {
      $buffer_input connect $net
    }
    set_dont_touch [get_cells [$buffer getName]]
    lappend report [format "%-56s %-24s %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f" $name [$net getName] \
      $mean $arrival [expr {$mean - $arrival}] $slew $feed_slew $delayed]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement

  puts "\nmacro clock pins (ps, slow corner)"
  puts [format "%-56s %-24s %7s %7s %6s %6s %6s %6s" macro net registers pin lead slew feed delay]
  puts [join $report \n]
}

# ---------------------------------------------------------------------------
# Port register balance
# ---------------------------------------------------------------------------
# Port registers are held within SLICE_PORT_SPREAD of SLICE_PORT_TARGET
# after the mean of all slice registers. The registers at the ends of the
# scan chains are the slice's only registers among the top's port
# registers, where they count at the top's arrival on the slice's clock
# pin plus their mean insertion here, so they are held within
# SLICE_SCAN_SPREAD of SLICE_SCAN_TARGET. The registers of one clock net
# that fall outside their band move onto a buffer of their own, fed from
# that net or from up to two buffers nearer the root, never across a
# clock gate. Of every feed and SLICE_PORT_DELAY_BUFFERS size the one
# that brings the group nearest its target is kept, and none where none
# comes nearer.
source $::env(SLICE_PORT_REGISTERS_TCL)
set spread $::env(SLICE_PORT_SPREAD)
set port_clock_pins [lsearch -all -inline -not [dict values [port_registers $::env(SLICE_PORT_PATTERNS)]] NULL]
if {![llength $port_clock_pins]} {
  utl::error FLW 903 "no port registers found for $::env(SLICE_PORT_PATTERNS)"
}

proc port_arrival {iterm} {
  get_property [sta_pin $iterm] arrival_max_rise
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The net ahead of a tree buffer, where a buffer drives that net too. A
# load on a net that a clock gate drives makes every register behind the
# gate later, because the gate drives it weakly.
proc net_ahead {net} {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  set ahead [driver_of [$input getNet]]
  if {$ahead eq "" || ![string match BUF* [[[$ahead getInst] getMaster] getName]]} {
    return ""
  }
  return [$input getNet]
}

proc spread_line {label iterms} {
  set arrivals [lmap iterm $iterms { port_arrival $iterm }]
  format "%-8s %5d %7.1f %7.1f %7.1f %7.1f" $label [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [mean_of $arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

set register_arrivals {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]
      && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    lappend register_arrivals [port_arrival $clock_pin]
  }
}
set register_mean [mean_of $register_arrivals]
set scan_clock_pins [lsearch -all -inline -not [dict values [port_registers $::env(SLICE_SCAN_PATTERNS)]] NULL]
if {![llength $scan_clock_pins]} {
  utl::error FLW 906 "no scan port registers found for $::env(SLICE_SCAN_PATTERNS)"
}
# Registers on input paths alone are aimed SLICE_INPUT_TARGET from the
# mean instead, early, because every ps that their clock comes before the
# mean is a ps of hold on the inputs, which change 40 ps after the mean
# arrival (specification, port budgets), and their setup budgets leave
# far more than that. The balance moves a group earlier only by feeding
# it from a buffer nearer the root, never across a gate, so the aim is
# reached only in part: in run 57 the input registers came 0.8 ps after
# the mean at SS once routed.
set output_names [port_registers $::env(SLICE_PORT_PATTERNS) OUTPUT]
set aims {}
dict for {name iterm} [port_registers $::env(SLICE_PORT_PATTERNS)] {
  if {$iterm eq "NULL"} { continue }
  set target [expr {[dict exists $output_names $name] ? $::env(SLICE_PORT_TARGET) : $::env(SLICE_INPUT_TARGET)}]
  dict set aims $iterm [list [expr {$register_mean + $target}] $spread]
}
foreach iterm $scan_clock_pins {
  dict set aims $iterm [list [expr {$register_mean + $::env(SLICE_SCAN_TARGET)}] $::env(SLICE_SCAN_SPREAD)]
}
set delay_masters [lmap name $::env(SLICE_PORT_DELAY_BUFFERS) { [ord::get_db] findMaster $name }]
set spread_report [list [spread_line before $port_clock_pins] [spread_line "  scan" $scan_clock_pins]]
set group_report {}
set feeds {}
set delay_index 0
# Three rounds take every port register, and two more the scan chain ends
# alone, because each move also shifts the registers around it: in run 69
# the chain ends spread over 27 ps at SS after the rounds, against 14 ps
# before, and a slice's chain end read 32.7 ps from the mean of the top's
# port registers at FF in run 72.
for {set round 0} {$round < 5} {incr round} {
  set groups {}
  foreach iterm [expr {$round < 3 ? $port_clock_pins : $scan_clock_pins}] {
    lassign [dict get $aims $iterm] target band
    if {abs([port_arrival $iterm] - $target) > $band} {
      dict lappend groups [list [[$iterm getNet] getName] $target] $iterm
    }
  }
  set changed 0
  dict for {key sinks} $groups {
    lassign $key net_name target
    set net [$block findNet $net_name]
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set before [mean_of [lmap iterm $sinks { port_arrival $iterm }]]
    set buffer [$driver getInst]
    if {[dict exists $feeds [$buffer getName]]} {
      set base [$block findNet [dict get $feeds [$buffer getName]]]
      set original [list [[$buffer findITerm A] getNet] [$buffer getMaster]]
    } else {
      set base $net
      set original ""
      set xs [lmap iterm $sinks { lindex [centre [[$iterm getInst] getBBox]] 0 }]
      set ys [lmap iterm $sinks { lindex [centre [[$iterm getInst] getBBox]] 1 }]
      set buffer [odb::dbInst_create $block [lindex $delay_masters 0] "port_clock_buffer_$delay_index"]
      set buffered [odb::dbNet_create $block "port_clock_$delay_index"]
      incr delay_index
      $buffered setSigType CLOCK
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $buffered
      }
      [$buffer findITerm Y] connect $buffered
      $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [[$buffer getMaster] getWidth] / 2}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [[$buffer getMaster] getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      dict set feeds [$buffer getName] $net_name
    }

    # Feeds up to two buffers nearer the root, each with every size
    set sources [list $base]
    foreach step {1 2} {
      set ahead [net_ahead [lindex $sources end]]
      if {$ahead eq ""} {
        break
      }
      lappend sources $ahead
    }
    set best [list "" "" [expr {abs($before - $target)}] $before]
    foreach source $sources {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $source
      foreach master $delay_masters {
        $buffer swapMaster $master
        estimate_parasitics -placement
        set after [mean_of [lmap iterm $sinks { port_arrival $iterm }]]
        set slew [expr {max([net_slew $source], [net_slew [[$buffer findITerm Y] getNet]])}]
        if {abs($after - $target) < [lindex $best 2] && $slew <= $::env(SLICE_CLOCK_SLEW)} {
          set best [list $source $master [expr {abs($after - $target)}] $after]
        }
      }
    }
    lassign $best source master miss after
    [$buffer findITerm A] disconnect
    if {$source ne ""} {
      [$buffer findITerm A] connect $source
      $buffer swapMaster $master
      lappend group_report [format "%-40s %3d  %7.1f to %7.1f, %s from %s" $net_name [llength $sinks] \
        $before $after [$master getName] [$source getName]]
      incr changed
    } elseif {$original ne ""} {
      [$buffer findITerm A] connect [lindex $original 0]
      $buffer swapMaster [lindex $original 1]
    } else {
      set buffered [[$buffer findITerm Y] getNet]
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
      }
      dict unset feeds [$buffer getName]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffered
    }
  }
  if {!$changed} {
    if {$round >= 3} {
      break
    }
    set round 2
    continue
  }
  detailed_placement
  estimate_parasitics -placement
  lappend spread_report [spread_line "round $round" $port_clock_pins] [spread_line "  scan" $scan_clock_pins]
}

puts [format "\nport register groups moved (ps, slow corner, mean of all registers %.1f)" $register_mean]
puts [join $group_report \n]
puts "\nport registers (ps, slow corner)"
puts [format "%-8s %5s %7s %7s %7s %7s" step count min mean max range]
puts [join $spread_report \n]

# ---------------------------------------------------------------------------
# Scan input buffers
# ---------------------------------------------------------------------------
# The scan inputs are left without a port buffer so that hold repair can
# pad them. With the scripted clock levels the first register of chain 1
# needed no hold cell, and sign-off's port buffer rule then found
# scan_in[1] on a register's scan input (run 107 trial AF). Where the
# levels are built by script, each scan input that meets no buffer gets
# one of SLICE_SCAN_IN_BUFFER beside its pin.
if {$::env(SLICE_CLOCK_STRUCTURE) eq "scripted"} {
  set scan_in_master [[ord::get_db] findMaster $::env(SLICE_SCAN_IN_BUFFER)]
  set scan_in_buffers 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} { continue }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }]
    set loads [lsearch -all -inline -not $loads ""]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} { continue }
    set buffer [odb::dbInst_create $block $scan_in_master "scan_in_buffer_$scan_in_buffers"]
    set buffered [odb::dbNet_create $block "scan_in_buffer_${scan_in_buffers}_net"]
    incr scan_in_buffers
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    lassign [centre [$bterm getBBox]] x y
    $buffer setLocation [expr {$x - [$scan_in_master getWidth] / 2}] [expr {$y - [$scan_in_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 939 "$scan_in_buffers scan inputs buffered"
}

# ---------------------------------------------------------------------------
# Port budgets from the built tree
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(SLICE_SDC)

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

# Setup only. Hold is repaired on the global routes, whose wires come
# close to the routed ones. Repaired here on the placement's estimate, it
# took three times the buffers that the routed paths needed.
repair_timing_helper -setup
detailed_placement
check_placement -verbose

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
puts "\ncells added by repair after the tree"
dict for {master count} $added { puts [format "  %-28s %5d" $master $count] }
