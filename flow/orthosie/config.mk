# ===========================================================================
# config.mk : orthosie top level, floorplan to detailed placement
# ===========================================================================

export ORTHOSIE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ORTHOSIE_FLOW        := $(ORTHOSIE_ROOT)/flow/orthosie
COMMON_FLOW          := $(ORTHOSIE_ROOT)/flow/common

export DESIGN_NAME     = orthosie
export DESIGN_NICKNAME = orthosie
export PLATFORM        = asap7

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# The netlist comes from synthesis and the slice views from the slice flow.
# Both paths can be given on make's command line.
TOP_NETLIST        ?= $(ORTHOSIE_ROOT)/build/synth_top/orthosie.v
SLICE_LEF          ?= $(ORTHOSIE_ROOT)/build/flow_slice/orthosie_slice.lef
SLICE_LIB          ?= $(ORTHOSIE_ROOT)/build/flow_slice/orthosie_slice_ss.lib
TOP_SDC            ?= $(ORTHOSIE_ROOT)/constraints/orthosie_func.sdc

export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE            = $(TOP_SDC)

export ASAP7_USE_VT        = RVT LVT
export CORNER              = WC

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                             $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                             $(SLICE_LEF)
export ADDITIONAL_LIBS     = $(TOP_RAM_LIBS) $(SLICE_LIB)

# Setup is repaired at the slow corner and hold at both. The memories have
# a typical view only, which goes into both lists. The slice's fast view
# stands beside its slow one.
TOP_RAM_LIBS               = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                             $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
SLICE_LIB_FAST            ?= $(patsubst %_ss.lib,%_ff.lib,$(SLICE_LIB))
export CORNERS             = slow fast

# The flow's estimates of wire delay foretell the routed extraction from
# the platform's extraction rules, where the router supports it (the
# flow's LAYER_PARASITICS_FILE). The port register balance after the tree
# rests on them: on the routed top of run 38 the platform's wire values
# and an M5 clock estimate missed the routed arrival of the core_clk port
# registers by a standard deviation of 9.9 ps (one register +38.7 ps),
# the forecast by 2.3 ps.
export ESTIMATE_BY_EXTRACTION_RULES = 1
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(TOP_RAM_LIBS) $(SLICE_LIB_FAST)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline, from a slice of 125.064 x 166.32 um (Orthosie-IMC specification,
# section 11):
#   slice pitch   135.216 = 313 x 0.432, the smallest step that keeps every
#                 slice on both the 0.054 site grid and the 0.048 M5 track
#                 grid, so the channels are 10.152 um
#   core width    4 x 125.064 + 3 x 10.152                    = 530.712
#   core height   781 rows of 0.27, for a die of 2.5:1        = 210.870
#   strip         210.870 - 166.320                           =  44.550
#   die           core + 0.864 um in x and 1.08 um in y on each side, so
#                 that the edge pins clear the M6 and M7 straps
#                 532.440 x 213.030 (2.499:1)
# The die is as wide as the row of slices and channels, so the taller slice
# leaves the die as it was and takes 6.48 um from the strip. The strip
# still holds the 42 um memories with their 1.08 um halos (44.16 um) and
# the top's own cells at well under 10% of its area. Wider channels would
# buy about 2.2 um more strip before they reach 12 um.
# A pass-through stage takes one of the 616 channel rows per bit, and its
# cells (port buffer, inverters, SDFHx1) fill about 2.5 um of the 7.99 um
# left between the row halos, so the 10.152 um channels hold it.
export DIE_AREA            = 0 0 532.440 213.030
export CORE_AREA           = 0.864 1.080 531.576 211.950

export SLICE_CHANNEL_MAX   = 12.0
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

export MACRO_PLACEMENT_TCL = $(ORTHOSIE_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(ORTHOSIE_FLOW)/cube_stage_place.tcl
export PDN_TCL             = $(ORTHOSIE_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_FLOW)/scan_swap.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = $(ORTHOSIE_FLOW)/pin_place.tcl
export IO_PLACER_H         = M6
export IO_PLACER_V         = M5
export POST_GLOBAL_PLACE_TCL = $(ORTHOSIE_FLOW)/global_place_post.tcl
export POST_RESIZE_TCL     = $(ORTHOSIE_FLOW)/resize_post.tcl

# chains 0 to 15 run inside the slices
export SCAN_CHAINS         = 16 core_clk 17 core_clk 18 core_clk 19 cube_clk

export PLACE_DENSITY       = 0.50
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export NUM_CORES           = 4

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

# M8 and M9 carry supply only
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Clock tree, routing and finishing, kept apart so that a change there
# restarts the flow after placement
include $(ORTHOSIE_FLOW)/route.mk
