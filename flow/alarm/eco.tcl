# ===========================================================================
# eco.tcl : interference alarm ECO, logic to detailed routes
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design alarm_0_start.odb alarm_0_start.sdc
set alarm_flow [file dirname [info script]]
source $alarm_flow/eco_procs.tcl
layout_record $::env(RESULTS_DIR)/alarm_start_layout.txt

# The router follows every edit from here to the end of the placement, and
# routes the nets that they touched at its end.
global_route -start_incremental

source $alarm_flow/eco_logic.tcl
write_db $::env(RESULTS_DIR)/alarm_1_logic.odb

source $alarm_flow/eco_scan.tcl
write_db $::env(RESULTS_DIR)/alarm_2_scan.odb

source $alarm_flow/eco_clock.tcl
write_db $::env(RESULTS_DIR)/alarm_3_clock.odb

source $alarm_flow/eco_place.tcl
write_db $::env(RESULTS_DIR)/alarm_4_place.odb

source $alarm_flow/eco_route.tcl
write_db $::env(RESULTS_DIR)/alarm_5_route.odb
