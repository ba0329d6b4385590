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
export SLICE_FLOW_DIR      = $(SLICE_FLOW)

# Clock structure: "builder", the tree builder's tree of release 1.2, or
# "scripted", the levels built by rule (clock_structure.tcl), in trial.
# With the scripted levels the top's synthesis still reads the view of the
# builder's slice (Makefile, SYNTH_VIEW_BUILD).
SLICE_CLOCK_STRUCTURE     ?= builder
export SLICE_CLOCK_STRUCTURE

# Scripted levels. The first-stage buffers drive the longest loads of the
# trunk, five branches each; the root gate drives four of them and the
# macro branch buffers beside it. Every clock cell of the scripted levels
# is of the low threshold: with the regular one the registers sat 350 ps
# after the pin at SS on the placement, with the low one 292 ps (trials
# of run 105).
export SLICE_CLOCK_PORT          = core_clk
export SLICE_TRUNK_HALO          = 1.5
export SLICE_ROOT_BUFFER         = BUFx12f_ASAP7_75t_L
# An ICGx5 left 70 ps of slew at TT on the root gate's net (run 105)
export SLICE_ROOT_GATE_CELL      = ICGx8DC_ASAP7_75t_L
export SLICE_GROUP_GATE_CELL     = ICGx5_ASAP7_75t_L
export SLICE_GATE_STAND_IN       = BUFx4f_ASAP7_75t_L
export SLICE_TRUNK_FIRST_BUFFER  = BUFx12f_ASAP7_75t_L
export SLICE_TRUNK_BUFFER        = BUFx16f_ASAP7_75t_L
export SLICE_TRUNK_FIRST_LENGTH  = 0
export SLICE_TRUNK_MIN_LENGTH    = 20
export SLICE_TRUNK_TOLERANCE     = 8
export SLICE_TRUNK_FIRST         = 4
export SLICE_TRUNK_FANOUT        = 4
export SLICE_MACRO_STRUCTURE_BUFFER = BUFx6f_ASAP7_75t_L
export SLICE_MACRO_END_BUFFER    = BUFx10_ASAP7_75t_L
export SLICE_MACRO_FAR_BUFFER    = BUFx12f_ASAP7_75t_L
export SLICE_MACRO_FAR           = 130
# One buffer beside the root gate feeding the macros' branch buffers, so
# that the root gate's net carries the trunk alone (empty: none)
export SLICE_MACRO_FEED_BUFFER   = BUFx16f_ASAP7_75t_L
# Two stages below each gate: a first buffer beside it, and the tree
# builder's leaves (SLICE_LEAF_CAP 0), or leaves of at most SLICE_LEAF_CAP
# registers by script, sized by count (count limit, cell)
export SLICE_LEAF_CAP            = 64
# A leaf's registers also span at most this many um, width and height
# added: leaves of 64 registers in the tall channel groups left register
# clock pins at up to 78 ps of slew at TT (run 105)
export SLICE_LEAF_SPAN           = 40
export SLICE_LEAF_FIRST_BUFFER   = BUFx10_ASAP7_75t_L
# At most this many leaves on a first buffer beside the gate: with leaves
# of at most 40 um, a first buffer for up to ten leaves left their inputs
# at up to 98 ps of slew at TT (run 105)
export SLICE_LEAF_FIRST_FANOUT   = 2
# Share of the way from the gate to its leaves where a first buffer
# stands: beside the gate, the leaves of two tall groups read 61 to 65 ps
# of slew at TT (run 105 trial Q)
export SLICE_FIRST_PLACE         = 0.35
export SLICE_LEAF_SIZES          = 16 BUFx6f_ASAP7_75t_L 32 BUFx10_ASAP7_75t_L 48 BUFx12f_ASAP7_75t_L 64 BUFx16f_ASAP7_75t_L 96 BUFx24_ASAP7_75t_L
# Balance of the groups by their first buffers' size: the aim is the group
# mean at this share of the way from the earliest group to the latest
# (ps from the aim, rounds, pad buffers at most, sizes from small to
# large). The latest groups wait on the trunk and cannot come earlier, so
# the aim lies near them.
export SLICE_GROUP_BALANCE        = 3
export SLICE_GROUP_BALANCE_CORNER = slow
export SLICE_GROUP_BALANCE_AIM    = 0.85
export SLICE_GROUP_BALANCE_ROUNDS = 20
export SLICE_GROUP_PADS           = 8
# Leaves never step below their first size and first buffers never below
# x6f: stepped down to x2 and x4, they left 807 clock pins over the
# project clock check's 60 ps of slew at TT (run 105 trial s). Early
# groups take pads. For power, a first buffer, which drives two leaves
# nearby, starts at x10 and steps down to x6f where its group is early;
# pads are of x4f; leaves step up to x16f at most. With pads, first
# buffers and late leaves all of BUFx24, the scripted clock cells drew
# 6.2 mW at sign-off against the tree builder's 2.7 mW (run 107 trial AE).
export SLICE_FIRST_BUFFER_SIZES   = BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export SLICE_LEAF_LEAST           = BUFx24_ASAP7_75t_L
export SLICE_PAD_BUFFER           = BUFx4f_ASAP7_75t_L
export SLICE_LEAF_MOST            = BUFx16f_ASAP7_75t_L
# Buffer on each scan input that meets none, scripted levels only
export SLICE_SCAN_IN_BUFFER       = BUFx2_ASAP7_75t_R
# The tree builder's own arguments; the nets it builds on are added by
# the structure script.
export SLICE_CTS_ARGS            = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 64 -sink_clustering_max_diameter 100
# The lead is set at SS and shrinks to about 55% of it at FF, while the
# macros' 50 ps hold comes from a typical view that does not shrink. At
# 60 ps, 771 hold buffers stood in front of the macros. The paths into the
# macros have over 500 ps of setup slack at SS.
export SLICE_MACRO_CLOCK_LEAD   = 100
export SLICE_MACRO_CLOCK_BUFFER = BUFx10_ASAP7_75t_R
export SLICE_PORT_REGISTERS_TCL = $(ORTHOSIE_ROOT)/flow/orthosie/port_registers.tcl
export SLICE_PORT_PATTERNS      = rst_n in_* cfg_* out_* scan_in* scan_out*
# With the scripted levels the slice's output registers are aimed 6 ps
# after the mean: on the top, the slices' port registers stood at the
# early end of the top's port register band and the merge's output
# registers at its late end, 0.7 ps inside the limit (run 107 trial AP),
# and a slice register 0.1 ps outside it once the scan inputs took
# buffers (trial AQ)
export SLICE_PORT_TARGET        = $(if $(filter scripted,$(SLICE_CLOCK_STRUCTURE)),6,0)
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
# The kit's delay cells stay barred here (flow/common/hold_delay_cells.tcl).
# Freed for this repair in run 90, they replaced 567 buffers one for one
# with HB1xp67: the slice's chains are mostly of one buffer (512 of 628 in
# run 83), so they gave no fewer cells, and the changed layout moved the
# top's clock tree out of the port register band.
