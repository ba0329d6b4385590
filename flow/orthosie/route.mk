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

# Clock structure: "builder", the tree builder's trees of release 1.2, or
# "scripted", the levels built by rule (clock_structure.tcl), in trial
TOP_CLOCK_STRUCTURE       ?= builder
export TOP_CLOCK_STRUCTURE
export TOP_SLICE_MASTER          = orthosie_slice
export TOP_CORE_CLOCK_PORT       = core_clk
export TOP_CUBE_CLOCK_PORT       = cube_clk
export TOP_TRUNK_HALO            = 1.5
# The H runs TOP_H_DEPTH um below the slice clock pins, in the strip, and
# its last stage drives the short wire up to each pin
export TOP_H_DEPTH               = 3
export TOP_H_BUFFER              = BUFx24_ASAP7_75t_L
export TOP_H_LAST_BUFFER         = BUFx16f_ASAP7_75t_L
# The strip's trees: the stages of a slice above its group gates. The
# strip is 44 um tall, so two branches of one length from one point reach
# a target only where it stands level with that point: with a tolerance of
# 8 um no trunk up to 232 um served both halves (trials of run 105). Its
# trunks stand at the least wire instead (a tolerance wider than the
# strip), and its groups are balanced by size.
export TOP_STRIP_ROOT_BUFFER     = BUFx12f_ASAP7_75t_L
export TOP_STRIP_ROOT_GATE       = BUFx16f_ASAP7_75t_L
export TOP_GATE_STAND_IN         = BUFx4f_ASAP7_75t_L
export TOP_GROUP_GATE_CELL       = ICGx8DC_ASAP7_75t_L
export TOP_TRUNK_FIRST_BUFFER    = BUFx24_ASAP7_75t_L
# The strip trunk's second stage drives up to four gates on arms of some
# 70 um: as x16f it left gate clock pins at up to 77 ps of slew at TT
# (run 107 trial AF)
export TOP_TRUNK_BUFFER          = BUFx24_ASAP7_75t_L
export TOP_TRUNK_MIN_LENGTH      = 20
export TOP_TRUNK_TOLERANCE       = 400
export TOP_TRUNK_FIRST           = 3
export TOP_TRUNK_FANOUT          = 4
export TOP_MEMORY_RELAY_BUFFER   = BUFx12f_ASAP7_75t_L
export TOP_MEMORY_END_BUFFER     = BUFx10_ASAP7_75t_L
export TOP_MEMORY_FAR            = 120
export TOP_LEAF_CAP              = 64
export TOP_LEAF_FIRST_BUFFER     = BUFx24_ASAP7_75t_L
# At most this many leaves on a first buffer part way from the gate to its
# leaves, and a leaf's registers span at most TOP_LEAF_SPAN um, width and
# height added: the groups whose registers spread along the strip
# (u_merge.u_output_gate, 266 registers over 420 um) came 36 ps after the
# mean of the port registers from one first buffer (run 105 trial G);
# first buffers at the centre of their leaves left the gates' long wires
# 160 ps late, and beside the gate, their own 110 ps of slew at TT. With
# leaves of 60 um, one gate drove 16 first buffers at 140 ps of slew.
export TOP_LEAF_FIRST_FANOUT     = 2
# Share of the way from the gate to its leaves where a first buffer
# stands: at half way, a far first buffer of u_input.u_control_gate read
# 79 ps of slew at TT (run 105 trial O), and at 0.42 the gate's own net
# read 65 ps there (trial AG)
export TOP_FIRST_PLACE           = 0.35
export TOP_LEAF_SPAN             = 90
export TOP_LEAF_SIZES            = 16 BUFx6f_ASAP7_75t_L 32 BUFx10_ASAP7_75t_L 48 BUFx12f_ASAP7_75t_L 64 BUFx16f_ASAP7_75t_L 96 BUFx24_ASAP7_75t_L
# Balance of the strip's groups against the slices' registers (ps from
# the aim, rounds, pad buffers at most, first-buffer sizes small to large)
export TOP_GROUP_BALANCE         = 3
export TOP_GROUP_BALANCE_ROUNDS  = 20
export TOP_GROUP_PADS            = 8
# The cube's synchronizer takes fewer: with eight it came 40.9 ps after
# the channels' registers at SS once routed (run 105 trial R)
export TOP_CUBE_UNGATED_PADS     = 4
# The strip's aim lies this much before the slices' port registers: aimed
# at them, its routed registers came 17 ps after the mean of all core_clk
# registers, and 1,164 hold cells stood on the top's inputs and 343 behind
# the slices' outputs (run 105 trial F)
export TOP_STRIP_AIM_EARLY       = 4
# Pads common to a half of the strip, before the groups are aimed one by
# one (most pads, ps of the median group from the aim, cell)
export TOP_COMMON_PADS           = 12
export TOP_COMMON_PAD_BAND       = 8
# The last common pad drives the strip trunk's first stage: as x12f it
# left the trunk inputs at up to 76 ps of slew at TT (run 107 trial AF)
export TOP_COMMON_PAD_BUFFER     = BUFx24_ASAP7_75t_L
# First buffers and leaves never step below their first size: stepped
# down, they and the common pads of x4 left clock pins over the project
# clock check's 60 ps of slew at TT (run 105 trial G). Early groups take
# pads.
export TOP_LEAF_LEAST            = BUFx24_ASAP7_75t_L
# Leaves of late groups stepped up: with it, the top of run 105 trial D
# took 1,873 hold cells against 1,556 without (trial C)
export TOP_LATE_LEAVES_UP        = 0
# Input registers aimed early, by up to this many ps, and the inputs that
# count
export TOP_INPUT_AIM             = 0
export TOP_INPUT_PATTERNS        = fft_* msk_* cln_* core_rst_n
# Clock slew on the global routes, scripted levels only
# (clock_port_band.tcl): the slew at SS above which the far sinks of a
# clock net above the leaves take a repeater, and its cell. The global
# routes read some 10% less slew than the routed wires.
export TOP_CLOCK_SLEW_GRT        = 56
export TOP_CLOCK_REPEATER        = BUFx16f_ASAP7_75t_L
# Port register band on the global routes, scripted levels only
# (clock_port_band.tcl): ps after the strip's aim at which the core_clk
# port registers are aimed; ps about the aim at which a leaf is padded or
# relieved, pads a leaf at most, and the pad cell; the most port
# registers of a late leaf that take a leaf of their own, ps after the aim
# at which they do, and its cell; rounds
export TOP_PORT_BAND_AIM_LATE    = 11
export TOP_PORT_LEAF_BAND        = 8
export TOP_PORT_LEAF_PADS        = 4
export TOP_PORT_LEAF_PAD_BUFFER  = BUFx12f_ASAP7_75t_L
export TOP_PORT_MOVE_MOST        = 4
export TOP_PORT_MOVE_BAND        = 20
export TOP_PORT_SPLIT_BUFFER     = BUFx16f_ASAP7_75t_L
export TOP_PORT_BAND_ROUNDS      = 6
export TOP_FIRST_BUFFER_SIZES    = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# cube_clk: the trunk runs TOP_CUBE_TRUNK_DEPTH um below the slices
export TOP_CUBE_TRUNK_DEPTH      = 5
export TOP_CUBE_TRUNK_BUFFER     = BUFx24_ASAP7_75t_L
# Stages of the cube's trunk, the last a buffer for each channel. With
# three, the second stage's 133 um branch to the third left 88 to 91 ps of
# slew at TT (run 105 trial L).
export TOP_CUBE_TRUNK_STAGES     = 4
# The third stage's two buffers load the second stage's far end: as x24
# they left 69 to 72 ps of slew at TT there (run 105)
export TOP_CUBE_THIRD_BUFFER     = BUFx16f_ASAP7_75t_L
# A repeater half way from the cube trunk's last stage to each stage gate
# (empty: none)
export TOP_CUBE_GATE_REPEATER    = BUFx16f_ASAP7_75t_L
export TOP_CUBE_GATE_CELL        = ICGx5_ASAP7_75t_L
export TOP_CUBE_SPINE_BUFFER     = BUFx24_ASAP7_75t_L
export TOP_CUBE_LEAF_BUFFER      = BUFx12f_ASAP7_75t_L
export TOP_CUBE_LEAF_CAP         = 64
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
# Hold repair on the global and the routed wires may take the kit's delay
# cells (flow/common/hold_delay_cells.tcl). With buffers alone, run 87's
# repair strung 2,692 buffers in 744 chains of up to seven on the inputs,
# which may change at the mean clock arrival and need a median of 70 ps of
# padding at FF. HB4xp67 gives about 36 ps where a BUFx2 gives 15, and run
# 92 on the same tree took 1,537 cells in all where run 87 took 3,315.
export HOLD_DELAY_CELLS          = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------
# The slice's own GDS goes into the merge where the slice flow has written
# it. Without it the slices stay empty cells in the top's GDS.
SLICE_GDS                 ?= $(patsubst %.lef,%.gds,$(SLICE_LEF))
export ADDITIONAL_GDS      = $(wildcard $(SLICE_GDS))

export PRE_FINAL_REPORT_TCL = $(ORTHOSIE_FLOW)/final_report_pre.tcl
