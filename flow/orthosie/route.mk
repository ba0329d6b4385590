# ===========================================================================
# route.mk : orthosie top level, clock tree to GDS
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Repair waits until the memories hang on the tree and the port budgets
# are counted from the built tree's mean arrival (cts_post.tcl). The flow
# has unset SDC_FILE by then, so the path goes under a name of its own.
export TOP_SDC_FILE        = $(TOP_SDC)
export PRE_CTS_TCL         = $(ORTHOSIE_FLOW)/cts_pre.tcl

# The tree builder spends skew on data paths unless bounded. Every top
# port register must arrive within 30 ps of their mean, so the skew is
# capped and none is spent on purpose.
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets -max_skew 40 -useful_skew 0
export POST_CTS_TCL        = $(ORTHOSIE_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_MEMORY_CLOCK_LEAD   = 60
export TOP_MEMORY_CLOCK_BUFFER = BUFx10_ASAP7_75t_R
export TOP_LEAF_REACH          = 20
export TOP_SPINE_SPAN          = 60
export TOP_SPINE_BUFFER        = BUFx12f_ASAP7_75t_R
export TOP_CLOCK_REACH         = 100
# Clock slew bound on the estimate at SS (cts_post.tcl). On the routed
# slices of runs 55 to 69 clock pins read 0.89 times their SS slew at TT,
# where the project's clock check allows 60 ps, but in run 75 a cube_clk
# trunk pin that the estimate put under 60 ps read 66.5 ps at TT.
export TOP_CLOCK_SLEW          = 50
export TOP_PORT_SPREAD         = 30
export TOP_PORT_DELAY_BUFFER   = BUFx2_ASAP7_75t_R
# TOP_PORT_SLEW is a slow-corner figure on the placement's estimate. Clock
# slews there run about 1.2 times those at TT, and routing adds a few ps,
# so a net that feeds a moved leaf stays under the 60 ps that the
# project's clock check allows at TT.
export TOP_PORT_BAND           = 12
export TOP_PORT_INPUT_BAND     = 20
export TOP_PORT_SLEW           = 64
export TOP_SLICE_CLOCK_SPREAD  = 4
# The slice clock pins came 25 to 30 ps early against the top's port
# registers between the estimate and the routed top while the estimate
# took the platform's wire values. With the forecast of the extraction
# (config.mk) the two agree within 2 ps on run 38's routed top, so no
# shift is added.
export TOP_SLICE_ROUTE_SHIFT   = 0
export TOP_SLICE_CLOCK_BUFFERS = BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export SLICE_CLOCK_FILE        = $(basename $(SLICE_LIB))_clock.txt

# The repair margin is given as hold uncertainty in the flow's reading of
# the constraints (FLOW_HOLD_MARGIN), so that the router adds no padding of
# its own, which it does at any margin of zero or more. Detailed routing
# took up to 8 ps of hold from the pass-through inputs, hence 10 ps.
export HOLD_SLACK_MARGIN   = -0.01
export FLOW_HOLD_MARGIN    = 10
# Core inputs also against a change 15 ps early, for the block's mean
# clock arrival over the slices' registers (orthosie_func.sdc)
export FLOW_INPUT_LEAD     = 15
export SETUP_SLACK_MARGIN  = 5

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------
# The design repair after global routing buffered 6,300 nets over the
# slices for sharper edges, which no limit asks for, and legalized the
# buffers out of the pass-through rows (cube_clk from +115 ps to -877 ps).
# Timing alone is repaired on the global routes (global_route_post.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
# Slew bound for long signal wires on the global routes, at SS, against
# the sign-off limit of 320 ps (global_route_post.tcl)
export TOP_SIGNAL_SLEW         = 200
export POST_GLOBAL_ROUTE_TCL   = $(ORTHOSIE_FLOW)/global_route_post.tcl

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
# Hold is repaired once more on the extracted routed wires, and the nets
# that repair touches are routed again (detail_route_post.tcl).
# The router's own hold margin is that of the repair on the global
# routes. On the extracted wires the flow's extra hold uncertainty drops
# from 10 to 3 ps, since no routing is left to change them but the
# sign-off's own extraction. The buffers must leave 25 ps of setup in the
# flow's reading: at SS the block's mean clock arrival over the slices'
# registers lies 21.8 ps after the top's own, so flat timing of run 47 read
# msk_ready to the mask's slot registers 10.5 ps short where the flow
# still saw 11.3 ps, after a repair that left 5 ps. The flow clears the
# list of barred cells at this stage, and in run 47 the repair took 80 of
# the platform's barred HB1xp67 delay cells, so the list goes in under a
# name of its own.
export POST_DETAIL_ROUTE_TCL   = $(ORTHOSIE_ROOT)/flow/common/detail_route_post.tcl
export ROUTED_SDC_FILE         = $(TOP_SDC)
export ROUTED_HOLD_SLACK_MARGIN  = $(HOLD_SLACK_MARGIN)
export ROUTED_SETUP_SLACK_MARGIN = 25
export ROUTED_FLOW_HOLD_MARGIN   = 3
export ROUTED_DONT_USE_CELLS     = $(DONT_USE_CELLS)

# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------
# The slice's own GDS goes into the merge where the slice flow has written
# it. Without it the slices stay empty cells in the top's GDS.
SLICE_GDS                 ?= $(patsubst %.lef,%.gds,$(SLICE_LEF))
export ADDITIONAL_GDS      = $(wildcard $(SLICE_GDS))

export PRE_FINAL_REPORT_TCL = $(ORTHOSIE_FLOW)/final_report_pre.tcl
