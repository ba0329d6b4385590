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
# The lead is set at SS and shrinks to about 55% of it at FF, while the
# macros' 50 ps hold comes from a typical view that does not shrink. At
# 60 ps, 771 hold buffers stood in front of the macros. The paths into the
# macros have over 500 ps of setup slack at SS.
export SLICE_MACRO_CLOCK_LEAD   = 100
export SLICE_MACRO_CLOCK_BUFFER = BUFx10_ASAP7_75t_R
export SLICE_PORT_REGISTERS_TCL = $(ORTHOSIE_ROOT)/flow/orthosie/port_registers.tcl
export SLICE_PORT_PATTERNS      = rst_n in_* cfg_* out_* scan_in* scan_out*
export SLICE_PORT_TARGET        = 0
export SLICE_PORT_SPREAD        = 10
export SLICE_SCAN_PATTERNS      = scan_in* scan_out*
export SLICE_SCAN_TARGET        = 0
export SLICE_SCAN_SPREAD        = 3
export SLICE_PORT_DELAY_BUFFERS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
# The repair margin is given as hold uncertainty in the flow's reading of
# the constraints (FLOW_HOLD_MARGIN), so that the router adds no padding of
# its own, which it does at any margin of zero or more.
export HOLD_SLACK_MARGIN   = -0.01
export FLOW_HOLD_MARGIN    = 5
export SETUP_SLACK_MARGIN  = 5

