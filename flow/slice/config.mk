# ===========================================================================
# config.mk : orthosie_slice, synthesis netlist to detailed placement
# ===========================================================================

ORTHOSIE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW    := $(ORTHOSIE_ROOT)/flow/slice
export COMMON_FLOW := $(ORTHOSIE_ROOT)/flow/common

export DESIGN_NAME     = orthosie_slice
export DESIGN_NICKNAME = slice
export PLATFORM        = asap7

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
SLICE_NETLIST ?= $(ORTHOSIE_ROOT)/build/synth_slice/orthosie_slice.v

export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE            = $(ORTHOSIE_ROOT)/constraints/slice_func.sdc

export ASAP7_USE_VT        = RVT LVT

# The flow's estimates of wire delay foretell the routed extraction from
# the platform's extraction rules (the flow's LAYER_PARASITICS_FILE), as
# at the top. The port register balance and the macro clock lead after
# the tree rest on them: with the platform's wire values and an M5 clock
# estimate, the tree step of run 55 put the mean register arrival at
# 413 ps at SS, where its routed slice read 350 ps.
export ESTIMATE_BY_EXTRACTION_RULES = 1
export CORNER              = WC

# Setup is repaired at the slow corner and hold at both. The macros have a
# typical view only, which goes into both lists.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                             $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                             $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Outline derived in floorplan.tcl. The core is the full width of the die,
# so the outer macros stand flush with the west and east edges. It keeps
# half a row from the south and north edges, where the rails would
# otherwise lose their vias to the M5 straps.
export DIE_AREA            = 0 0 125.064 166.32
export CORE_AREA           = 0 0.135 125.064 166.185

export FOOTPRINT_TCL       = $(SLICE_FLOW)/pin_place.tcl
export POST_FLOORPLAN_TCL  = $(SLICE_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macro_place.tcl
export SLICE_REFERENCE_GAP = 10.8
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# Strap pairs on M5 tracks: VSS centred at the offset, VDD 0.192 um east
# of it, 23 pairs across the slice.
export PDN_TCL             = $(SLICE_FLOW)/pdn.tcl
export SLICE_STRAP_WIDTH   = 0.12
export SLICE_STRAP_SPACING = 0.072
export SLICE_STRAP_PITCH   = 5.376
export SLICE_STRAP_OFFSET  = 2.7

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAINS         = 0 core_clk 1 core_clk 2 core_clk 3 core_clk

export PLACE_DENSITY       = 0.62
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT     = 100

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Slices route signals on M1 to M5 only. The top owns M6 and M7 above them.
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M5

# Clock tree, routing and finishing, kept apart so that a change there
# restarts the flow after placement
include $(SLICE_FLOW)/route.mk
