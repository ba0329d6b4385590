# ===========================================================================
# report_place.tcl : placed top level, timing by clock and size
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Setup by clock
# ---------------------------------------------------------------------------
foreach clock {core_clk cube_clk} {
  set worst [get_property [lindex [find_timing_paths -path_group $clock -group_path_count 1] 0] slack]
  set ends [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach end $ends {
    set tns [expr {$tns + [get_property $end slack]}]
  }
  puts [format "setup %-8s wns %8.1f ps  tns %10.1f ps  failing endpoints %d" \
    $clock $worst $tns [llength $ends]]
}

puts "\n==== setup, slow corner, placed parasitics"
report_checks -path_delay max -group_path_count 10 -format end
foreach clock {core_clk cube_clk} {
  report_checks -path_delay max -path_group $clock -fields {fanout capacitance slew} -digits 1
}

puts "\n==== hold, slow corner"
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end

# ---------------------------------------------------------------------------
# Size
# ---------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set instances 0
set physical 0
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
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    incr physical
    continue
  }
  incr instances
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
puts "\n==== size"
puts [format "instances              %7d (taps %d more)" $instances $physical]
puts [format "cell area, with taps   %9.1f um2" $cell_area]
puts [format "slice and memory area  %9.1f um2" $macro_area]
puts [format "core area              %9.1f um2" $core_area]
puts [format "utilization            %9.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
dict for {flavour count} $flavours {
  puts [format "flavour %-4s           %7d  %5.1f %%" $flavour $count [expr {100.0 * $count / $instances}]]
}

write_def $::env(TOP_DEF)
