# ===========================================================================
# flat_timing.tcl : timing across both levels, one corner and mode
# ===========================================================================
# Environment: FLAT_CORNER (slow, typical or fast), FLAT_MODE (func or
# shift), FLAT_LIBS (a file of Liberty paths, one a line), FLAT_SLICE_V,
# FLAT_SLICE_SPEF, FLAT_TOP_V, FLAT_TOP_SPEF, FLAT_ROOT.

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set root   $::env(FLAT_ROOT)

# Cells and macros
set list [open $::env(FLAT_LIBS)]
foreach lib [split [string trim [read $list]] \n] {
  read_liberty $lib
}
close $list

# Both netlists, linked flat
read_verilog $::env(FLAT_SLICE_V)
read_verilog $::env(FLAT_TOP_V)
link_design orthosie

# Parasitics of the top, then of each slice copy
read_spef $::env(FLAT_TOP_SPEF)
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# The sign-off view of the top's constraints
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $root/constraints/orthosie_$mode.sdc
set_propagated_clock [all_clocks]

# The slices' macros have typical views only, like the top's
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

puts "flat $mode $corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -through [get_pins {u_slice*/in_* u_slice*/cfg_*}] -group_path_count 3 -format end
report_checks -path_delay min -through [get_pins {u_slice*/in_* u_slice*/cfg_*}] -group_path_count 3 -format end
report_checks -path_delay max -through [get_pins u_slice*/out_*] -group_path_count 3 -format end
report_checks -path_delay min -through [get_pins u_slice*/out_*] -group_path_count 3 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
