# ===========================================================================
# report_route.tcl : slice timing, clock tree and repair cells
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname $::env(SLICE_REPORT_FROM)]
set sdc [expr {$stage eq "6_final" ? "6_final.sdc" : "$stage.sdc"}]
load_design $::env(SLICE_REPORT_FROM) $sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The routed slice is extracted, and the one set of RC values serves both
# corners. Before it the global routes, or the placement, give the
# estimate.
if {$stage eq "6_final"} {
  set spef $::env(RESULTS_DIR)/6_final.spef
  if {![file exists $spef]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Timing by corner
# ---------------------------------------------------------------------------
puts "\n==== $stage, all corners"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner $::env(CORNERS) {
  puts "\n==== $stage, corner $corner"
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end
}
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
puts "\n==== clock tree"
report_clock_skew -setup
report_clock_skew -hold

# Latency and slew at each register and macro clock pin. The late
# arrival is the slow corner's and the early one the fast corner's.
set late {}
set early {}
set worst_slew 0.0
set pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_lib_cells -of_objects [$pin instance]] name]
  if {[string match ICG* $cell] || [string match fakeram* $cell]} { continue }
  set arrival [get_property $pin arrival_max_rise]
  lappend late $arrival
  lappend early [get_property $pin arrival_min_rise]
  lappend pins [list $arrival [get_full_name $pin]]
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
}
foreach side {late early} {
  set values [set $side]
  puts [format "%-5s latency at %d register clock pins: %.1f to %.1f ps, mean %.1f ps" $side [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
puts [format "worst register clock slew %.1f ps" $worst_slew]

set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
set outliers [lmap item $pins { if {abs([lindex $item 0] - $mean) <= 30} continue; set item }]
puts "[llength $outliers] register clock pins more than 30 ps from the mean late latency"
foreach item [lrange [lsort -real -index 0 $outliers] 0 9] {
  puts [format "  %7.1f %s" {*}$item]
}

puts "macro clock pins: late and early latency, slew (ps)"
foreach inst [get_cells -hierarchical *u_macro] {
  set pin [get_pins -of_objects $inst -filter "name == clk"]
  puts [format "  %-64s %7.1f %7.1f %6.1f" [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]]
}

# ---------------------------------------------------------------------------
# Cells added by the tree and by repair
# ---------------------------------------------------------------------------
# Each hold buffer is followed forward through further buffers to the
# pin that it protects. A buffer that feeds logic protects some pin
# behind it, which is not traced.
puts "\n==== added cells by name"
set groups {}
set hold_ends {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(clkbuf|clkload|clknet|hold|rebuffer|split|wire|place|input|output|max_length|load_slew)} $name -> group]} {
    continue
  }
  dict incr groups $group
  if {$group ne "hold"} { continue }
  set net [[$inst findITerm Y] getNet]
  set end "other"
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set next ""
    if {[llength [$net getBTerms]]} { set end "output port" }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set next [[$load findITerm Y] getNet]
      } elseif {[[$load getMaster] isBlock]} {
        set end "macro input"
      } elseif {[string match SDF* $master]} {
        set end "register [[$iterm getMTerm] getName]"
      } elseif {[string match ICG* $master]} {
        set end "clock gate [[$iterm getMTerm] getName]"
      } else {
        set end "logic"
      }
    }
    if {$next eq ""} { break }
    set net $next
  }
  dict incr hold_ends $end
}
dict for {group count} $groups { puts [format "  %-12s %6d" $group $count] }
puts "hold buffers by the pin they protect"
dict for {end count} $hold_ends { puts [format "  %-20s %6d" $end $count] }

# ---------------------------------------------------------------------------
# Size
# ---------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set instances 0
set cell_area 0.0
set macro_area 0.0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    incr instances
    continue
  }
  if {[$master getType] in {CORE_SPACER}} { continue }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} { continue }
  incr instances
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
  dict incr flavours $flavour
}
puts "\n==== size"
puts [format "instances              %7d" $instances]
puts [format "cell area, with taps   %9.1f um2" $cell_area]
puts [format "utilization            %9.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
dict for {flavour count} $flavours {
  puts [format "flavour %-4s           %7d  %5.1f %%" $flavour $count [expr {100.0 * $count / $instances}]]
}
