# ===========================================================================
# write_timing.tcl : timing view of a routed level, one corner
# ===========================================================================
# One corner is loaded a session, because with several the fast view gets
# the slow corner's clock-to-output. The SDC comes without its
# set_driving_cell lines, whose delay would be counted into every arc.

set list [open $::env(HANDOFF_LIBS)]
foreach lib [split [string trim [read $list]] \n] {
  read_liberty $lib
}
close $list

read_db $::env(HANDOFF_DB)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_CELL) $::env(HANDOFF_LIB)
