# ===========================================================================
# write_netlist.tcl : placed slice netlist for the equivalence check
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Taps, endcaps and fillers have no function and no timing view, so they
# are left out of the netlist.
write_verilog -remove_cells [find_physical_only_masters] $::env(PLACED_NETLIST)
