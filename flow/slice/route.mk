# ===========================================================================
# route.mk : orthosie_slice, clock tree to GDS
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Repair waits until the macros hang on the tree and the port budgets are
# counted from the built tree's mean arrival (cts_post.tcl).
export SLICE_SDC           = $(ORTHOSIE_ROOT)/constraints/slice_func.sdc
export PRE_CTS_TCL         = $(SLICE_FLOW)/cts_pre.tcl
export POST_CTS_TCL        = $(SLICE_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_MACRO_CLOCK_LEAD   = 60
export SLICE_MACRO_CLOCK_BUFFER = BUFx10_ASAP7_75t_R
export HOLD_SLACK_MARGIN   = 10
export SETUP_SLACK_MARGIN  = 5

