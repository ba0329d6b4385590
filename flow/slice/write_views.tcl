# ===========================================================================
# write_views.tcl : slice abstract and timing view for the top
# ===========================================================================
# Each corner's view is written in a session of its own, from the
# functional SDC without its set_driving_cell line, because the driver's
# delay would otherwise be counted into every arc of the view.

set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set views_sdc [open $::env(RESULTS_DIR)/views.sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* $line]} {
    puts $views_sdc $line
  }
}
close $views_sdc

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SLICE_VIEWS_FROM) views.sdc
set_propagated_clock [all_clocks]

# The routed slice's extracted parasitics, or the placed estimate
set spef $::env(RESULTS_DIR)/6_final.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

if {[info exists ::env(SLICE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(SLICE_LEF)
}
write_timing_model -library_name [file rootname [file tail $::env(SLICE_LIB)]] \
  -cell_name orthosie_slice $::env(SLICE_LIB)

# ---------------------------------------------------------------------------
# Port register insertion
# ---------------------------------------------------------------------------
# The figures are given for every port register and for the registers at
# the ends of the scan chains, which alone count among the top's port
# registers. The mean is the midpoint of the early and late arrival, as
# in the project's clock check. The late mean, with the constraints'
# derate, is what the top's clock tree step adds to its own late arrival
# at the slice's clock pin.
source $::env(SLICE_PORT_REGISTERS_TCL)

proc insertion {patterns} {
  set arrivals {}
  set late {}
  foreach iterm [dict values [port_registers $patterns]] {
    if {$iterm eq "NULL"} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    utl::error FLW 905 "no port registers found for $patterns"
  }
  list [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$late] / double([llength $late])}]
}

set clock_file [open [file rootname $::env(SLICE_LIB)]_clock.txt w]
puts $clock_file [format "%-15s %s" corner $::env(CORNER)]
foreach {prefix patterns} [list "" $::env(SLICE_PORT_PATTERNS) scan_ $::env(SLICE_SCAN_PATTERNS)] {
  lassign [insertion $patterns] count mean least most late
  puts $clock_file [format "%-15s %d" ${prefix}registers $count]
  puts $clock_file [format "%-15s %.1f" ${prefix}mean $mean]
  puts $clock_file [format "%-15s %.1f" ${prefix}min $least]
  puts $clock_file [format "%-15s %.1f" ${prefix}max $most]
  puts $clock_file [format "%-15s %.1f" ${prefix}late $late]
}
close $clock_file
