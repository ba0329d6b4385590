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

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ---------------------------------------------------------------------------
# Each macro gets a buffer of its own beside its clock pin, fed from the
# tree net, of the macro's own clock, that brings the edge to the pin
# about SLICE_MACRO_CLOCK_LEAD before the mean arrival at the registers
# that drive the macro. The macro's 50 ps hold is then covered by that
# lead and not by hold buffers. The nearest few nets in the arrival window
# are tried, and the one that comes closest to the target is kept. The
# pin's 25 fF on a tree net far away would give a slow edge.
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
  lappend report [format "%-56s %-24s %7.1f %7.1f %6.1f %6.1f" $name [$net getName] \
    $mean $arrival [expr {$mean - $arrival}] $slew]
}
global_connect
detailed_placement
estimate_parasitics -placement

puts "\nmacro clock pins (ps, slow corner)"
puts [format "%-56s %-24s %7s %7s %6s %6s" macro net registers pin lead slew]
puts [join $report \n]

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

repair_timing_helper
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
