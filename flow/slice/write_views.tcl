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
