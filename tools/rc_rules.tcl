# ===========================================================================
# rc_rules.tcl : wire values for laypnr's estimates (the flow's LAYER_PARASITICS_FILE)
# ===========================================================================
# The platform's wire values are read first, as in the stock flow. Where a
# level's configuration sets ESTIMATE_BY_EXTRACTION_RULES to 1, laypnr's
# estimates then foretell extraction from the platform's rules:
# set_extraction_rules_file with -flow keeps them in force when the
# platform's own scripts set wire values again. A later set_wire_rc or
# set_layer_rc outside the platform ends the forecast (EST-0324), so such
# a level sets none of its own.
#
# Measured on the routed top of run 38 (slow corner, 642 core_clk port
# registers, each arrival less the mean): the placement estimate missed
# the routed extraction by a standard deviation of 9.9 ps (up to +38.7 ps)
# with the platform's values and a clock estimate on M5, and by 2.3 ps (up
# to +12.0 ps) with the rules; the global-route estimate by 5.8 ps and
# 1.2 ps.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ESTIMATE_BY_EXTRACTION_RULES)] && $::env(ESTIMATE_BY_EXTRACTION_RULES) == 1} {
  set_extraction_rules_file -flow $::env(RCX_RULES)
}
