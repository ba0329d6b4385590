# ===========================================================================
# orthosie.mk : top-level floorplan, drop estimate and placement
# ===========================================================================
# The Makefile reads this file before it sets its own paths, so the ones
# needed in targets and prerequisites are set here the same way.

BUILD       ?= $(ROOT)/build
TOP_NETLIST ?= $(BUILD)/synth_top/orthosie.v
SLICE_WORK  ?= $(BUILD)/flow_slice
SLICE_LEF   ?= $(SLICE_WORK)/orthosie_slice.lef
SLICE_LIB   ?= $(SLICE_WORK)/orthosie_slice_ss.lib

TOP_STAMPS  := $(BUILD)/stamps
TOP_CONFIG  := $(ROOT)/flow/orthosie/config.mk
TOP_WORK    := $(BUILD)/flow_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/orthosie/base
TOP_LOGS    := $(TOP_WORK)/logs/asap7/orthosie/base
TOP_DEF     := $(TOP_WORK)/orthosie_place.def

.PHONY: floorplan-top ir-top place-top clean-top

# The slice views go in by name on the command line, so that a run can
# take them from another build. The platform overwrites DONT_USE_CELLS, so
# it is given here too (no scan twin for DFFHQx4, the synchronizers keep
# their DFFASRHQN cells as synthesized).
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  TOP_NETLIST=$(TOP_NETLIST) SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*" \
  $(ROUTER_FLOW_VARS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

TOP_FLOORPLAN_DONE := -o $(TOP_RESULTS)/2_floorplan.odb -o $(TOP_RESULTS)/2_floorplan.sdc
TOP_PLACE_DONE     := -o $(TOP_RESULTS)/3_place.odb -o $(TOP_RESULTS)/3_place.sdc

TOP_FLOORPLAN_INPUTS := $(TOP_NETLIST) $(SLICE_LEF) $(SLICE_LIB) \
  $(ROOT)/constraints/orthosie_func.sdc $(TOP_CONFIG) \
  $(addprefix $(ROOT)/flow/orthosie/,macro_place.tcl cube_stage_place.tcl pdn.tcl) \
  $(ROOT)/flow/common/scan_swap.tcl
TOP_PLACE_INPUTS := \
  $(addprefix $(ROOT)/flow/orthosie/,pin_place.tcl global_place_post.tcl cube_datapath.tcl \
    slice_input_place.tcl cube_scan_enable.tcl scan_enable_spine.tcl resize_post.tcl) \
  $(ROOT)/flow/common/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
$(TOP_STAMPS)/top-floorplan: $(TOP_NETLIST) $(SLICE_LEF) $(SLICE_LIB) FORCE
	$(call refresh_stamp,$@,$(TOP_FLOORPLAN_INPUTS),$(NUM_CORES))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/top-floorplan
	rm -rf $(TOP_RESULTS) $(TOP_LOGS) $(TOP_WORK)/reports/asap7/orthosie/base
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(ROOT)/constraints/orthosie_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) floorplan

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

# ---------------------------------------------------------------------------
# Drop estimate
# ---------------------------------------------------------------------------
# Static drop of the top grid at full load, from the bumps down to the
# slice pins, at the typical corner. The slices' cell power is an upper
# bound until their own power run gives a figure.
IR_SLICE_CELL_MW ?= 70

$(TOP_STAMPS)/top-ir: $(TOP_STAMPS)/top-floorplan FORCE
	$(call refresh_stamp,$@,$(TOP_STAMPS)/top-floorplan $(ROOT)/flow/orthosie/ir_estimate.tcl,$(IR_SLICE_CELL_MW))

$(TOP_WORK)/ir_floorplan/ir_estimate.txt: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/top-ir
	$(TOP_FLOW) $(TOP_FLOORPLAN_DONE) run \
	  RUN_SCRIPT=$(ROOT)/flow/orthosie/ir_estimate.tcl RUN_LOG_NAME_STEM=2_ir_estimate CORNER=TC \
	  IR_DB=$(TOP_RESULTS)/2_floorplan.odb IR_OUT=$(@D) \
	  IR_SLICE_CELL_MW=$(IR_SLICE_CELL_MW) IR_VOLTAGE=0.70
	cat $@

ir-top: $(TOP_WORK)/ir_floorplan/ir_estimate.txt

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
$(TOP_STAMPS)/top-place: $(TOP_STAMPS)/top-floorplan FORCE
	$(call refresh_stamp,$@,$(TOP_STAMPS)/top-floorplan $(TOP_PLACE_INPUTS),)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/top-place
	rm -f $(TOP_RESULTS)/3_*
	$(TOP_FLOW) $(TOP_FLOORPLAN_DONE) place

# The placed layout as DEF, with its timing at the slow corner
$(TOP_STAMPS)/top-report: $(TOP_STAMPS)/top-place FORCE
	$(call refresh_stamp,$@,$(TOP_STAMPS)/top-place $(ROOT)/flow/orthosie/report_place.tcl,)

$(TOP_DEF): $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/top-report
	$(TOP_FLOW) $(TOP_FLOORPLAN_DONE) $(TOP_PLACE_DONE) run \
	  RUN_SCRIPT=$(ROOT)/flow/orthosie/report_place.tcl RUN_LOG_NAME_STEM=3_report_place \
	  TOP_DEF=$@

place-top: $(TOP_DEF)

clean-top:
	rm -rf $(TOP_RESULTS) $(TOP_LOGS) $(TOP_WORK)/reports/asap7/orthosie/base $(TOP_DEF) \
	  $(TOP_WORK)/ir_floorplan $(TOP_STAMPS)/top-*
