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
export SLICE_INPUT_TARGET       = -12
export SLICE_PORT_SPREAD        = 10
export SLICE_SCAN_PATTERNS      = scan_in* scan_out*
export SLICE_SCAN_TARGET        = 0
export SLICE_SCAN_SPREAD        = 3
export SLICE_PORT_DELAY_BUFFERS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
# Slew bound on the nets that the macro clock buffers and the port delay
# buffers load, at SS on the forecast estimate. On run 55's routed slice
# the clock pins read 0.89 times their SS slew at TT, where the project's
# clock check allows 60 ps, so 60 ps at SS leaves some 7 ps for the
# estimate's error.
export SLICE_CLOCK_SLEW         = 60
# The repair margin is given as hold uncertainty in the flow's reading of
# the constraints (FLOW_HOLD_MARGIN, below), so that the router adds no
# padding of its own, which it does at any margin of zero or more.
export HOLD_SLACK_MARGIN   = -0.01
# Setup is repaired to 35 ps after the tree. The slice's worst paths, in
# the lanes' multipliers (b_wqpi_high, u2_update_i), came out between
# +11.5 and +27.7 ps after routing in runs 55 to 68 with a margin of 5 ps,
# as the tree and the hold buffers moved, against +27.6 ps at sign-off in
# release 1.0.
export SETUP_SLACK_MARGIN  = 35


# ---------------------------------------------------------------------------
# Hold repair on the routed wires
# ---------------------------------------------------------------------------
# On the global routes hold is repaired only where it misses with no
# uncertainty at all (8 ps less than the constraints' 8 ps), because the
# estimate there read the paths between clock-gate groups about 10 ps
# short of their routed slack and bought 606 buffers in run 51, 598 of
# them on paths that met hold once routed. The rest is repaired on the
# extracted routed wires (detail_route_post.tcl), and the touched nets are
# routed again. That repair takes 10 ps of extra uncertainty: with 3 ps,
# as at the top, the slice of run 79 signed off with +4.4 ps of hold at
# FF, against +9.7 ps in release 1.0.
export FLOW_HOLD_MARGIN          = -8
export POST_DETAIL_ROUTE_TCL     = $(ORTHOSIE_ROOT)/flow/common/detail_route_post.tcl
export ROUTED_SDC_FILE           = $(SLICE_SDC)
export ROUTED_HOLD_SLACK_MARGIN  = $(HOLD_SLACK_MARGIN)
export ROUTED_SETUP_SLACK_MARGIN = 5
export ROUTED_FLOW_HOLD_MARGIN   = 10
export ROUTED_DONT_USE_CELLS     = $(DONT_USE_CELLS)
