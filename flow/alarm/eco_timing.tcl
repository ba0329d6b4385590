# ===========================================================================
# eco_timing.tcl : sign-off mode timing of a routed top, ECO paths apart
# ===========================================================================
# One mode a session, read as sign-off reads it: scan_en held by case
# analysis, no flow margins, the routed extraction at every corner.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)
set ::env(SIGNOFF_MODE) $::env(TIMING_MODE)
set ::clock_tree_built 1
source $::env(ORTHOSIE_ROOT)/constraints/orthosie_$::env(TIMING_MODE).sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TIMING_SPEF)
}

set block  [ord::get_db_block]
set margin $::env(TIMING_MARGIN)
set label  $::env(TIMING_LABEL)

# ---------------------------------------------------------------------------
# Slack by clock
# ---------------------------------------------------------------------------
# Setup at the slow corner and hold at the fast one
puts "\n==== $label, $::env(TIMING_MODE) mode, slack by clock (ps), ends under $margin ps counted"
puts [format "%-8s %-9s %-6s %9s %7s" check clock corner worst under]
foreach {check delay corner} {setup max slow hold min fast} {
  foreach clock {core_clk cube_clk} {
    set worst [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay -group_path_count 1]
    set under [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    set slack [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "-"}]
    puts [format "SLACK %-8s %-9s %-6s %9s %7d" $check $clock $corner $slack [llength $under]]
  }
}

foreach clock {core_clk cube_clk} {
  report_checks -path_group $clock -scenes slow -path_delay max -fields {fanout slew} -digits 1
  report_checks -path_group $clock -scenes fast -path_delay min -fields {fanout slew} -digits 1
}

# ---------------------------------------------------------------------------
# Paths through the ECO's cells
# ---------------------------------------------------------------------------
if {[info exists ::env(TIMING_NEW_CELLS)] && [file exists $::env(TIMING_NEW_CELLS)]} {
  set pins {}
  set handle [open $::env(TIMING_NEW_CELLS)]
  foreach name [split [string trim [read $handle]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} { continue }
    lappend pins {*}[get_pins -quiet -of_objects [get_cells -quiet $name]]
  }
  close $handle
}
if {[info exists pins] && [llength $pins]} {
  puts "\n==== $label, $::env(TIMING_MODE) mode, worst paths through the ECO's cells"
  foreach {check delay corner} {setup max slow hold min fast} {
    set paths [find_timing_paths -through $pins -scenes $corner -path_delay $delay \
      -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      puts [format "ECO %-6s %-6s %8.1f  %s -> %s" $check $corner [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  report_checks -through $pins -scenes slow -path_delay max -fields {fanout slew} -digits 1
  report_checks -through $pins -scenes fast -path_delay min -fields {fanout slew} -digits 1
}

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------
report_check_types -max_slew -max_capacitance -violators
