# ===========================================================================
# orthosie.mk : top-level layout, from floorplan to sign-off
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

.PHONY: floorplan-top ir-top place-top cts-top grt-top route-top gds-top signoff-top clean-top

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

# The floorplan and placement read the slice's timing view that the top's
# synthesis reads (SLICE_SYNTH_LIB, Makefile): with the slice's clock
# levels built by script, that is the view of the slice laid out with the
# tree builder's tree, so that the top is placed as in release 1.2 and
# no change inside the slice's clock tree moves the top's cells. Placed
# on the scripted slice's own views, the top's strip gates moved apart
# and its trunk's arms grew from 71 to 123 um (run 107 trial AF). The
# tree step and all that follows read the slice's own views.
TOP_PLACE_SLICE_LIB = $(SLICE_SYNTH_LIB)

TOP_FLOORPLAN_INPUTS = $(TOP_NETLIST) $(SLICE_LEF) $(TOP_PLACE_SLICE_LIB) \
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
	$(TOP_FLOW) SLICE_LIB=$(TOP_PLACE_SLICE_LIB) floorplan

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

# ---------------------------------------------------------------------------
# Drop estimate
# ---------------------------------------------------------------------------
# Static drop of the top grid at full load, from the bumps down to the
# slice pins, at the typical corner. The router's own drop analysis placed
# a slice's current elsewhere than the sign-off analysis and read 1.43%
# at the floorplan where sign-off read 3.09%, so the estimate runs in
# OpenROAD on the floorplan written as DEF. A slice draws the full-load
# power of its own sign-off run (run 9 of the run table).
IR_SLICE_MW ?= 71.5
IR_ANALYZER ?= openroad -no_splash -no_init -exit -threads $(NUM_CORES)
IR_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef fakeram7_256x32.lef fakeram_256x64.lef) \
  $(SLICE_LEF)

$(TOP_STAMPS)/top-ir: $(TOP_STAMPS)/top-floorplan FORCE
	$(call refresh_stamp,$@,$(TOP_STAMPS)/top-floorplan $(addprefix $(ROOT)/flow/orthosie/,ir_estimate.tcl write_def.tcl),$(IR_SLICE_MW))

$(TOP_WORK)/ir_floorplan/ir_estimate.txt: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/top-ir
	@mkdir -p $(@D)
	$(TOP_FLOW) $(TOP_FLOORPLAN_DONE) run \
	  RUN_SCRIPT=$(ROOT)/flow/orthosie/write_def.tcl RUN_LOG_NAME_STEM=2_write_def \
	  DEF_FROM=$(TOP_RESULTS)/2_floorplan.odb DEF_TO=$(@D)/floorplan.def
	cd $(@D) && IR_DEF=floorplan.def IR_LEFS="$(IR_LEFS)" IR_OUT=. IR_SLICE_MW=$(IR_SLICE_MW) IR_VOLTAGE=0.70 \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(IR_ANALYZER) $(ROOT)/flow/orthosie/ir_estimate.tcl > ir_estimate.log 2>&1 \
	  || { tail -20 ir_estimate.log; exit 1; }
	cat $@

ir-top: $(TOP_WORK)/ir_floorplan/ir_estimate.txt

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
$(TOP_STAMPS)/top-place: $(TOP_STAMPS)/top-floorplan FORCE
	$(call refresh_stamp,$@,$(TOP_STAMPS)/top-floorplan $(TOP_PLACE_INPUTS),)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/top-place
	rm -f $(TOP_RESULTS)/3_*
	$(TOP_FLOW) $(TOP_FLOORPLAN_DONE) SLICE_LIB=$(TOP_PLACE_SLICE_LIB) place

# The placed layout as DEF, with its timing at the slow corner
$(TOP_STAMPS)/top-report: $(TOP_STAMPS)/top-place FORCE
	$(call refresh_stamp,$@,$(TOP_STAMPS)/top-place $(ROOT)/flow/orthosie/report_place.tcl,)

$(TOP_DEF): $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/top-report
	$(TOP_FLOW) $(TOP_FLOORPLAN_DONE) $(TOP_PLACE_DONE) SLICE_LIB=$(TOP_PLACE_SLICE_LIB) run \
	  RUN_SCRIPT=$(ROOT)/flow/orthosie/report_place.tcl RUN_LOG_NAME_STEM=3_report_place \
	  TOP_DEF=$@

place-top: $(TOP_DEF)

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
TOP_ROUTE_CONFIG := $(ROOT)/flow/orthosie/route.mk
TOP_CTS_DONE     := -o $(TOP_RESULTS)/4_1_cts.odb -o $(TOP_RESULTS)/4_cts.odb -o $(TOP_RESULTS)/4_cts.sdc
TOP_GRT_DONE     := -o $(TOP_RESULTS)/5_1_grt.odb -o $(TOP_RESULTS)/5_1_grt.sdc
TOP_ROUTE_DONE   := -o $(TOP_RESULTS)/5_2_route.odb -o $(TOP_RESULTS)/5_3_fillcell.odb \
  -o $(TOP_RESULTS)/5_route.odb -o $(TOP_RESULTS)/5_route.sdc
TOP_AFTER_PLACE   = $(TOP_FLOORPLAN_DONE) $(TOP_PLACE_DONE)
TOP_REPORT        = run RUN_SCRIPT=$(ROOT)/flow/orthosie/report_route.tcl

# The tree step onwards read the slice's own timing views, all three
# corners, and the file of its port registers' insertion, which the
# placement no longer reads; they are made first (without the typical and
# fast views here, trial AT's top was laid out on those of an earlier
# slice, runs 109 and 110)
$(TOP_STAMPS)/top-cts: $(TOP_STAMPS)/top-place $(SLICE_LIB) $(SLICE_WORK)/orthosie_slice_tt.lib \
    $(SLICE_WORK)/orthosie_slice_ff.lib FORCE
	$(call refresh_stamp,$@,$(TOP_STAMPS)/top-place $(TOP_ROUTE_CONFIG) $(ROOT)/constraints/orthosie_func.sdc \
	  $(SLICE_LIBS) $(basename $(SLICE_LIB))_clock.txt \
	  $(addprefix $(ROOT)/flow/orthosie/,cts_pre.tcl clock_structure.tcl cts_post.tcl port_registers.tcl report_route.tcl) \
	  $(addprefix $(ROOT)/flow/common/,fence_join.tcl clock_trunk.tcl sink_lock.tcl),$(TOP_CLOCK_STRUCTURE))

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/top-cts
	rm -f $(TOP_RESULTS)/[456]_* $(TOP_LOGS)/[456]_*
	$(TOP_FLOW) $(TOP_AFTER_PLACE) cts
	$(TOP_FLOW) $(TOP_AFTER_PLACE) $(TOP_CTS_DONE) $(TOP_REPORT) \
	  RUN_LOG_NAME_STEM=4_report_cts TOP_REPORT_FROM=4_cts.odb

cts-top: $(TOP_RESULTS)/4_cts.odb

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Global routing and its report come first, so that a run can stop there
# when the overflow or the slack is not yet good enough for detailed
# routing.
$(TOP_STAMPS)/top-route: $(TOP_STAMPS)/top-cts FORCE
	$(call refresh_stamp,$@,$(TOP_STAMPS)/top-cts $(ROOT)/flow/orthosie/global_route_post.tcl $(ROOT)/flow/orthosie/clock_port_band.tcl $(addprefix $(ROOT)/flow/common/,detail_route_post.tcl hold_delay_cells.tcl sink_lock.tcl),)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/top-route
	rm -f $(TOP_RESULTS)/[56]_* $(TOP_LOGS)/[56]_*
	$(TOP_FLOW) $(TOP_AFTER_PLACE) $(TOP_CTS_DONE) grt
	$(TOP_FLOW) $(TOP_AFTER_PLACE) $(TOP_CTS_DONE) $(TOP_GRT_DONE) $(TOP_REPORT) \
	  RUN_LOG_NAME_STEM=5_report_grt TOP_REPORT_FROM=5_1_grt.odb

grt-top: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) $(TOP_AFTER_PLACE) $(TOP_CTS_DONE) $(TOP_GRT_DONE) route

route-top: $(TOP_RESULTS)/5_route.odb

# ---------------------------------------------------------------------------
# Final database, GDS and report
# ---------------------------------------------------------------------------
# The flow's finish stage extracts, writes 6_final.def and merges the GDS
# with the slice's own (route.mk), which is therefore made first: without
# it a top laid out on a changed slice merged the slice's earlier GDS,
# and sign-off's layout, design-rule and level checks failed on the slice
# cell (run 109).
TOP_FINAL_DEF := $(TOP_WORK)/orthosie_final.def
TOP_FINAL_GDS := $(TOP_WORK)/orthosie_final.gds

$(TOP_FINAL_DEF): $(TOP_RESULTS)/5_route.odb $(SLICE_WORK)/orthosie_slice.gds
	$(TOP_FLOW) $(TOP_AFTER_PLACE) $(TOP_CTS_DONE) $(TOP_GRT_DONE) $(TOP_ROUTE_DONE) finish
	$(TOP_FLOW) $(TOP_AFTER_PLACE) $(TOP_CTS_DONE) $(TOP_GRT_DONE) $(TOP_ROUTE_DONE) \
	  -o $(TOP_RESULTS)/6_1_fill.odb -o $(TOP_RESULTS)/6_1_fill.sdc -o $(TOP_RESULTS)/6_final.sdc \
	  -o $(TOP_LOGS)/6_report.log $(TOP_REPORT) RUN_LOG_NAME_STEM=6_report_route TOP_REPORT_FROM=6_final.odb
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL_GDS)
	cp $(TOP_RESULTS)/6_final.def $@

gds-top: $(TOP_FINAL_DEF)

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# The whole run of the top on the files above. The slice views and the
# build folder go in by name, so that a run can take them from another
# build. The levels check needs a passed run of the slice itself. The
# deck takes most of a whole run at the top, so SIGNOFF_ARGS can hold
# "--only drc" for a run of its own, or leave it out.
SIGNOFF_TOP_DIR ?= $(BUILD)/signoff/top_full
SIGNOFF_JOBS    ?= 4
SIGNOFF_ARGS    ?=

# The configuration's own folders, unless this build lies elsewhere
SIGNOFF_TOP_VARS = $(if $(filter $(ROOT)/build,$(BUILD)),,-D top_build=$(BUILD)) \
  $(if $(filter $(ROOT)/build/flow_slice,$(SLICE_WORK)),,-D slice_views=$(SLICE_WORK))

$(SIGNOFF_TOP_DIR)/report.json: $(TOP_FINAL_DEF) $(ROOT)/signoff/orthosie.toml \
    $(ROOT)/constraints/orthosie_func.sdc $(ROOT)/constraints/orthosie_shift.sdc
	@mkdir -p $(@D)
	cd $(ROOT) && signoff run signoff/orthosie.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(SIGNOFF_RECORD) --out $(@D) \
	  $(SIGNOFF_TOP_VARS) > $(@D).txt 2>&1 \
	  || { tail -40 $(@D).txt; exit 1; }
	tail -40 $(@D).txt

signoff-top: $(SIGNOFF_TOP_DIR)/report.json

clean-top:
	rm -rf $(TOP_RESULTS) $(TOP_LOGS) $(TOP_WORK)/reports/asap7/orthosie/base $(TOP_DEF) \
	  $(TOP_FINAL_DEF) $(TOP_FINAL_GDS) $(TOP_WORK)/ir_floorplan $(TOP_STAMPS)/top-*
