# ===========================================================================
# Makefile : Orthosie-IMC synthesis and layout
# ===========================================================================
# Every stage keeps a stamp with the hash of its inputs and is redone only
# when that hash changes, whatever the files' dates say.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
.DEFAULT_GOAL := all

include $(ROOT)/tools/tools.mk
include $(ROOT)/tests/bench.mk
include $(ROOT)/tests/one_lane.mk
include $(ROOT)/tests/checks.mk
include $(ROOT)/flow/orthosie/orthosie.mk
include $(ROOT)/tests/ci.mk
include $(ROOT)/tests/power.mk
include $(ROOT)/tests/scan.mk
include $(ROOT)/tests/flat.mk

SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD     ?= $(ROOT)/build
NUM_CORES ?= 6

# Clock structure of each level: "builder", the tree builder's trees of
# release 1.2, or "scripted", the levels built by rule
# (flow/slice/clock_structure.tcl, flow/orthosie/clock_structure.tcl),
# which are in trial (runs/clock_levels_by_script.rst)
SLICE_CLOCK_STRUCTURE ?= builder
TOP_CLOCK_STRUCTURE   ?= builder
export SLICE_CLOCK_STRUCTURE TOP_CLOCK_STRUCTURE
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL_FILES := $(sort $(wildcard $(ROOT)/rtl/*.v))
STAMPS    := $(BUILD)/stamps

SYNTH_SLICE_DIR := $(BUILD)/synth_slice
SYNTH_TOP_DIR   := $(BUILD)/synth_top
SLICE_NETLIST   := $(SYNTH_SLICE_DIR)/orthosie_slice.v
TOP_NETLIST     := $(SYNTH_TOP_DIR)/orthosie.v

SLICE_WORK      := $(BUILD)/flow_slice
SLICE_RESULTS   := $(SLICE_WORK)/results/asap7/slice/base
SLICE_LOGS      := $(SLICE_WORK)/logs/asap7/slice/base
SLICE_LEF       := $(SLICE_WORK)/orthosie_slice.lef
SLICE_LIB       := $(SLICE_WORK)/orthosie_slice_ss.lib
SLICE_LIBS      := $(SLICE_LIB) $(SLICE_WORK)/orthosie_slice_tt.lib $(SLICE_WORK)/orthosie_slice_ff.lib

.PHONY: all synth-slice synth-top place-slice cts-slice route-slice gds-slice slice-views signoff-slice \
  ci-flow clean-slice
all: place-slice

# $(call refresh_stamp,STAMP,FILES,WORDS): rewrite STAMP only when the hash
# of the files' contents and the words differs from the one it holds
define refresh_stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2) | cut -c1-64; echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(notdir $(1))"; fi
endef

.PHONY: FORCE
FORCE:

$(BUILD):
	mkdir -p $@

# ===========================================================================
# Synthesis
# ===========================================================================

SYNTH_SCRIPTS := $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk

synth-slice: $(SLICE_NETLIST)
synth-top:   $(TOP_NETLIST)

$(STAMPS)/synth-slice: FORCE | $(BUILD)
	$(call refresh_stamp,$@,$(RTL_FILES) $(SYNTH_SCRIPTS) $(ROOT)/constraints/slice_func.sdc,$(NUM_CORES))

# The top reads a slice timing view, so the slices stay cells of their
# own in its netlist. That view is the one of the slice laid out with the
# tree builder's tree of release 1.2 (SLICE_CLOCK_STRUCTURE builder),
# built beside the slice in SYNTH_VIEW_BUILD, so that the top's netlist,
# and every name in it that the alarm ECO uses, stays that of release
# 1.2: synthesized against the views of the slice with the scripted
# clock levels, the netlist came out with other gates (16,109 lines
# differ). The slice laid out with the scripted levels, and its views,
# serve the top's layout and sign-off.
# With the tree builder's tree the slice's own view serves.
.PHONY: slice-synth-view
ifeq ($(SLICE_CLOCK_STRUCTURE),builder)
SLICE_SYNTH_LIB  := $(SLICE_LIB)
slice-synth-view: $(SLICE_LIB)
else
SYNTH_VIEW_BUILD := $(BUILD)/synth_view
SLICE_SYNTH_LIB  := $(SYNTH_VIEW_BUILD)/flow_slice/orthosie_slice_ss.lib
# The fast view too, which the top's floorplan and placement read with it
# (flow/orthosie/orthosie.mk)
slice-synth-view:
	$(MAKE) --no-print-directory -C $(ROOT) BUILD=$(SYNTH_VIEW_BUILD) SLICE_CLOCK_STRUCTURE=builder \
	  NUM_CORES=$(NUM_CORES) $(SLICE_SYNTH_LIB) $(SYNTH_VIEW_BUILD)/flow_slice/orthosie_slice_ff.lib

$(SLICE_SYNTH_LIB): slice-synth-view
endif

$(STAMPS)/synth-top: slice-synth-view FORCE | $(BUILD)
	$(call refresh_stamp,$@,$(RTL_FILES) $(SYNTH_SCRIPTS) $(ROOT)/constraints/orthosie_func.sdc $(SLICE_SYNTH_LIB),$(NUM_CORES))

$(SLICE_NETLIST): $(STAMPS)/synth-slice
	@mkdir -p $(@D)
	cd $(ROOT) && $(call synthesize,slice,$(@D),$(RTL_FILES)) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	mv $(@D)/synth.v $@
	$(call synthesis_summary,$(@D)/synth.log)

$(TOP_NETLIST): $(STAMPS)/synth-top
	@mkdir -p $(@D)
	cd $(ROOT) && SLICE_LIBERTY=$(SLICE_SYNTH_LIB) $(call synthesize,top,$(@D),$(RTL_FILES)) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	mv $(@D)/synth.v $@
	$(call synthesis_summary,$(@D)/synth.log)

# ===========================================================================
# Slice layout
# ===========================================================================
# The OpenROAD flow scripts run in SLICE_WORK. Synthesis is done above, so
# its netlist is copied in as the flow's own, and make is told with -o not
# to rebuild it. DFFHQx4 has no scan twin and goes on the command line,
# because the platform sets DONT_USE_CELLS over the design's value.
SLICE_CONFIG  := $(ROOT)/flow/slice/config.mk

SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) \
  SLICE_NETLIST=$(SLICE_NETLIST) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*" \
  $(ROUTER_FLOW_VARS) \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

# Results of a finished stage are marked old, so that the flow's own make
# never redoes them because of a date.
SLICE_FLOORPLAN_DONE := -o $(SLICE_RESULTS)/2_floorplan.odb -o $(SLICE_RESULTS)/2_floorplan.sdc
SLICE_GLOBAL_DONE    := -o $(SLICE_RESULTS)/3_3_place_gp.odb
SLICE_PLACE_DONE     := -o $(SLICE_RESULTS)/3_place.odb -o $(SLICE_RESULTS)/3_place.sdc

SLICE_FLOORPLAN_INPUTS := $(SLICE_NETLIST) $(ROOT)/constraints/slice_func.sdc $(SLICE_CONFIG) \
  $(addprefix $(ROOT)/flow/slice/,floorplan.tcl pin_place.tcl macro_place.tcl pdn.tcl) \
  $(ROOT)/flow/common/scan_swap.tcl
SLICE_PLACE_INPUTS := $(ROOT)/flow/common/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
$(STAMPS)/slice-floorplan: $(SLICE_NETLIST) FORCE
	$(call refresh_stamp,$@,$(SLICE_FLOORPLAN_INPUTS),$(NUM_CORES))

$(SLICE_RESULTS)/2_floorplan.odb: $(STAMPS)/slice-floorplan
	rm -rf $(SLICE_RESULTS) $(SLICE_LOGS) $(SLICE_WORK)/reports/asap7/slice/base
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(ROOT)/constraints/slice_func.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) floorplan

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
$(STAMPS)/slice-place: $(STAMPS)/slice-floorplan FORCE
	$(call refresh_stamp,$@,$(STAMPS)/slice-floorplan $(SLICE_PLACE_INPUTS),)

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb $(STAMPS)/slice-place
	rm -f $(SLICE_RESULTS)/3_*
	$(SLICE_FLOW) $(SLICE_FLOORPLAN_DONE) $@

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_FLOW) $(SLICE_FLOORPLAN_DONE) $(SLICE_GLOBAL_DONE) place

# The placed layout as DEF, with its timing at the slow corner
$(STAMPS)/slice-report: $(STAMPS)/slice-place FORCE
	$(call refresh_stamp,$@,$(STAMPS)/slice-place $(ROOT)/flow/slice/report_place.tcl,)

$(SLICE_WORK)/placed.def: $(SLICE_RESULTS)/3_place.odb $(STAMPS)/slice-report
	$(SLICE_FLOW) $(SLICE_FLOORPLAN_DONE) $(SLICE_GLOBAL_DONE) $(SLICE_PLACE_DONE) run \
	  RUN_SCRIPT=$(ROOT)/flow/slice/report_place.tcl RUN_LOG_NAME_STEM=3_report_place \
	  SLICE_DEF=$@

place-slice: $(SLICE_WORK)/placed.def

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
SLICE_ROUTE_CONFIG := $(ROOT)/flow/slice/route.mk
SLICE_CTS_DONE     := -o $(SLICE_RESULTS)/4_1_cts.odb -o $(SLICE_RESULTS)/4_cts.odb -o $(SLICE_RESULTS)/4_cts.sdc
SLICE_GRT_DONE     := -o $(SLICE_RESULTS)/5_1_grt.odb -o $(SLICE_RESULTS)/5_1_grt.sdc
SLICE_ROUTE_DONE   := -o $(SLICE_RESULTS)/5_2_route.odb -o $(SLICE_RESULTS)/5_3_fillcell.odb \
  -o $(SLICE_RESULTS)/5_route.odb -o $(SLICE_RESULTS)/5_route.sdc
SLICE_FINISH_DONE  := -o $(SLICE_RESULTS)/6_1_fill.odb -o $(SLICE_RESULTS)/6_1_fill.sdc \
  -o $(SLICE_LOGS)/6_report.log -o $(SLICE_RESULTS)/6_final.sdc
SLICE_AFTER_PLACE   = $(SLICE_FLOORPLAN_DONE) $(SLICE_GLOBAL_DONE) $(SLICE_PLACE_DONE)

$(STAMPS)/slice-cts: $(STAMPS)/slice-place FORCE
	$(call refresh_stamp,$@,$(STAMPS)/slice-place $(SLICE_ROUTE_CONFIG) $(ROOT)/constraints/slice_func.sdc \
	  $(addprefix $(ROOT)/flow/slice/,cts_pre.tcl clock_structure.tcl cts_post.tcl report_route.tcl) \
	  $(ROOT)/flow/orthosie/port_registers.tcl $(ROOT)/flow/common/clock_trunk.tcl,$(SLICE_CLOCK_STRUCTURE))

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(STAMPS)/slice-cts
	rm -f $(SLICE_RESULTS)/[456]_* $(SLICE_LOGS)/[456]_*
	$(SLICE_FLOW) $(SLICE_AFTER_PLACE) cts
	$(SLICE_FLOW) $(SLICE_AFTER_PLACE) $(SLICE_CTS_DONE) run \
	  RUN_SCRIPT=$(ROOT)/flow/slice/report_route.tcl RUN_LOG_NAME_STEM=4_report_cts \
	  SLICE_REPORT_FROM=4_cts.odb

cts-slice: $(SLICE_RESULTS)/4_cts.odb

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
$(STAMPS)/slice-route: $(STAMPS)/slice-cts FORCE
	$(call refresh_stamp,$@,$(STAMPS)/slice-cts $(addprefix $(ROOT)/flow/common/,detail_route_post.tcl fence_join.tcl hold_delay_cells.tcl),)

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(STAMPS)/slice-route
	rm -f $(SLICE_RESULTS)/[56]_* $(SLICE_LOGS)/[56]_*
	$(SLICE_FLOW) $(SLICE_AFTER_PLACE) $(SLICE_CTS_DONE) grt
	$(SLICE_FLOW) $(SLICE_AFTER_PLACE) $(SLICE_CTS_DONE) $(SLICE_GRT_DONE) run \
	  RUN_SCRIPT=$(ROOT)/flow/slice/report_route.tcl RUN_LOG_NAME_STEM=5_report_grt \
	  SLICE_REPORT_FROM=5_1_grt.odb

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(SLICE_FLOW) $(SLICE_AFTER_PLACE) $(SLICE_CTS_DONE) $(SLICE_GRT_DONE) route

# Extraction, the final database and DEF, and the GDS merge
$(SLICE_RESULTS)/6_final.def: $(SLICE_RESULTS)/5_route.odb
	$(SLICE_FLOW) $(SLICE_AFTER_PLACE) $(SLICE_CTS_DONE) $(SLICE_GRT_DONE) $(SLICE_ROUTE_DONE) finish
	$(SLICE_FLOW) $(SLICE_AFTER_PLACE) $(SLICE_CTS_DONE) $(SLICE_GRT_DONE) $(SLICE_ROUTE_DONE) \
	  $(SLICE_FINISH_DONE) run \
	  RUN_SCRIPT=$(ROOT)/flow/slice/report_route.tcl RUN_LOG_NAME_STEM=6_report_route \
	  SLICE_REPORT_FROM=6_final.odb

route-slice: $(SLICE_RESULTS)/6_final.def

$(SLICE_WORK)/orthosie_slice.gds: $(SLICE_RESULTS)/6_final.def
	cp $(SLICE_RESULTS)/6_final.gds $@

gds-slice: $(SLICE_WORK)/orthosie_slice.gds

# ---------------------------------------------------------------------------
# Views for the top
# ---------------------------------------------------------------------------
# Abstract and timing views of the routed slice, one corner a session,
# from the flow's WC, TC and BC libraries
$(STAMPS)/slice-views: $(STAMPS)/slice-route FORCE
	$(call refresh_stamp,$@,$(STAMPS)/slice-route $(ROOT)/flow/slice/write_views.tcl,)

SLICE_VIEWS = $(SLICE_FLOW) $(SLICE_AFTER_PLACE) $(SLICE_CTS_DONE) $(SLICE_GRT_DONE) $(SLICE_ROUTE_DONE) \
  $(SLICE_FINISH_DONE) run RUN_SCRIPT=$(ROOT)/flow/slice/write_views.tcl SLICE_VIEWS_FROM=6_final.odb CORNERS=

$(SLICE_LIB): $(SLICE_RESULTS)/6_final.def $(STAMPS)/slice-views
	$(SLICE_VIEWS) CORNER=WC RUN_LOG_NAME_STEM=6_write_views_ss SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$@

$(SLICE_WORK)/orthosie_slice_tt.lib: $(SLICE_RESULTS)/6_final.def $(STAMPS)/slice-views
	$(SLICE_VIEWS) CORNER=TC RUN_LOG_NAME_STEM=6_write_views_tt SLICE_LIB=$@

$(SLICE_WORK)/orthosie_slice_ff.lib: $(SLICE_RESULTS)/6_final.def $(STAMPS)/slice-views
	$(SLICE_VIEWS) CORNER=BC RUN_LOG_NAME_STEM=6_write_views_ff SLICE_LIB=$@

slice-views: $(SLICE_LIBS)

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# The whole run on the routed slice. Its files are named in
# signoff/slice.toml, relative to the default build folder.
SIGNOFF_SLICE_DIR := $(BUILD)/signoff/slice_full

$(SIGNOFF_SLICE_DIR)/report.json: $(SLICE_WORK)/orthosie_slice.gds $(SLICE_LIBS) \
    $(ROOT)/signoff/slice.toml $(ROOT)/constraints/slice_func.sdc $(ROOT)/constraints/slice_shift.sdc
	@mkdir -p $(@D)
	cd $(ROOT) && signoff run signoff/slice.toml -j $(NUM_CORES) $(SIGNOFF_RECORD) --out $(@D) > $(@D).txt 2>&1 \
	  || { tail -40 $(@D).txt; exit 1; }
	tail -40 $(@D).txt

signoff-slice: $(SIGNOFF_SLICE_DIR)/report.json

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Through global placement, then the checks that stop a landing: an
# unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an unconnected supply.
ci-flow: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_FLOW) $(SLICE_FLOORPLAN_DONE) $(SLICE_GLOBAL_DONE) run \
	  RUN_SCRIPT=$(ROOT)/flow/slice/check_place.tcl RUN_LOG_NAME_STEM=3_check_place

clean-slice:
	rm -rf $(SLICE_WORK) $(STAMPS)/slice-*

# ===========================================================================
# Sign-off of every level
# ===========================================================================
# Both levels from synthesis to GDS, both whole runs and the project's
# scripts. The slice's own run goes beside the top's layout, which needs
# only the slice's views, and the top's run follows, because its levels
# check reads the slice's run. Each step's time goes to stage_times.txt.
# SIGNOFF_RECORD=--record writes both runs' figures to runs/signoff.csv.
SIGNOFF_TIMES  := $(BUILD)/signoff/stage_times.txt
SIGNOFF_RECORD ?=

# $(call timed_step,NAME,TARGETS): a layout or sign-off step, which stops
# the run when it fails
define timed_step
	@start=$$(date +%s); $(MAKE) --no-print-directory $(2); \
	  printf '%-44s %6d s  done\n' '$(1)' $$(( $$(date +%s) - start )) >> $(SIGNOFF_TIMES)
endef

# $(call timed_pair,NAME,TARGET,TARGET): two steps side by side, each in a
# make of its own, because the flow's stages must not share a job server.
# The second takes the slice's views as they are, so that only the first
# refreshes the slice's stamps.
define timed_pair
	@start=$$(date +%s); status=0; \
	  $(MAKE) --no-print-directory $(2) & first=$$!; \
	  $(MAKE) --no-print-directory $(3) || status=1; \
	  wait $$first || status=1; \
	  test $$status = 0; \
	  printf '%-44s %6d s  done\n' '$(1)' $$(( $$(date +%s) - start )) >> $(SIGNOFF_TIMES)
endef

# $(call timed_check,NAME,TARGETS): a project script, after which the
# others still run
define timed_check
	@start=$$(date +%s); status=done; $(MAKE) --no-print-directory $(2) || status=FAILED; \
	  printf '%-44s %6d s  %s\n' '$(1)' $$(( $$(date +%s) - start )) $$status >> $(SIGNOFF_TIMES)
endef

.PHONY: signoff signoff-frozen check-levels

# The slice, the base top laid out on it, the alarm ECO on that top, the
# sign-off of all three and the project scripts on the changed top
signoff:
	@mkdir -p $(dir $(SIGNOFF_TIMES))
	@printf 'stage times, started %s, %s threads\n' "$$(date -u '+%F %T UTC')" '$(NUM_CORES)' > $(SIGNOFF_TIMES)
	$(call timed_step,slice synthesis to GDS and views,gds-slice slice-views)
	$(call timed_pair,slice sign-off beside top synthesis to GDS and ECO,signoff-slice,gds-top alarm-eco $(addprefix -o ,$(SLICE_LEF) $(SLICE_LIBS)))
	$(call timed_step,base top sign-off,signoff-top)
	$(call timed_step,changed top sign-off,signoff-alarm)
	$(call timed_check,copy bench in both simulators,alarm-bench alarm-bench-four-state alarm-one-lane)
	$(call timed_check,ECO equivalence,alarm-equiv)
	$(call timed_check,scan shift,$(ALARM_TOP_VARS) check-scan-shift)
	$(call timed_check,clock trees,$(ALARM_TOP_VARS) check-clocks)
	$(call timed_check,clock tree tables,$(ALARM_TOP_VARS) clock-tables)
	$(call timed_check,SLVT share,$(ALARM_TOP_VARS) check-vt)
	$(call timed_check,flat timing,$(ALARM_TOP_VARS) check-flat)
	$(call timed_check,power,$(ALARM_TOP_VARS) power)
	$(call timed_check,hold buffers by class,$(ALARM_TOP_VARS) hold-classes)
	$(call timed_check,utilization channels and drop sum,$(ALARM_TOP_VARS) check-levels)
	@cat $(SIGNOFF_TIMES)
	@! grep -q FAILED $(SIGNOFF_TIMES)

# Release 1.1 as it was signed off: both levels, the frozen top's own run
# and the project's scripts on it
signoff-frozen:
	@mkdir -p $(dir $(SIGNOFF_TIMES))
	@printf 'stage times, started %s, %s threads\n' "$$(date -u '+%F %T UTC')" '$(NUM_CORES)' > $(SIGNOFF_TIMES)
	$(call timed_step,slice synthesis to GDS and views,gds-slice slice-views)
	$(call timed_pair,slice sign-off beside top synthesis to GDS,signoff-slice,gds-top $(addprefix -o ,$(SLICE_LEF) $(SLICE_LIBS)))
	$(call timed_step,top sign-off,signoff-top)
	$(call timed_check,four-state SRAM and gate checks,check-project)
	$(call timed_check,scan shift,check-scan-shift)
	$(call timed_check,clock trees,check-clocks)
	$(call timed_check,clock tree tables,clock-tables)
	$(call timed_check,SLVT share,check-vt)
	$(call timed_check,flat timing,check-flat)
	$(call timed_check,power,power)
	$(call timed_check,hold buffers by class,hold-classes)
	$(call timed_check,utilization channels and drop sum,check-levels)
	@cat $(SIGNOFF_TIMES)
	@! grep -q FAILED $(SIGNOFF_TIMES)

# Utilization and channels of both routed levels, and the drop of a slice
# and of the top added up against the specification's 3%
DROP_TOP_REPORT ?= $(SIGNOFF_TOP_DIR)/report.json

check-levels:
	python3 $(ROOT)/scripts/check_floorplan.py --def $(SLICE_RESULTS)/6_final.def --config $(ROOT)/flow/slice/config.mk
	python3 $(ROOT)/scripts/check_floorplan.py --def $(TOP_FINAL_DEF) --config $(ROOT)/flow/orthosie/config.mk \
	  --lef $(SLICE_LEF)
	python3 $(ROOT)/scripts/drop_sum.py --slice $(SIGNOFF_SLICE_DIR)/report.json --top $(DROP_TOP_REPORT)

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
# Structure of both routed levels, for the README and the integration
# notes (scripts/structure_image.py, with the Python that has klayout)
PYTHON_EXE ?= python3
STRUCTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef \
  fakeram7_256x32.lef fakeram_256x64.lef)

.PHONY: images
images:
	@mkdir -p $(BUILD)/images
	$(PYTHON_EXE) $(ROOT)/scripts/structure_image.py $(BUILD)/images/orthosie_structure.png $(TOP_FINAL_DEF) \
	  $(STRUCTURE_LEFS) $(SLICE_LEF) --width 2400 --height 1000
	$(PYTHON_EXE) $(ROOT)/scripts/structure_image.py $(BUILD)/images/slice_structure.png $(SLICE_RESULTS)/6_final.def \
	  $(STRUCTURE_LEFS) --width 900 --height 1150
	$(PYTHON_EXE) $(ROOT)/scripts/clock_image.py $(BUILD)/images/orthosie_clock.png $(TOP_FINAL_DEF) \
	  $(STRUCTURE_LEFS) $(SLICE_LEF) --width 2400
	$(PYTHON_EXE) $(ROOT)/scripts/clock_image.py $(BUILD)/images/slice_clock.png $(SLICE_RESULTS)/6_final.def \
	  $(STRUCTURE_LEFS) --width 1600

include $(ROOT)/flow/handoff.mk

# ===========================================================================
# Release 1.2: interference alarm
# ===========================================================================
# The change is a patch on a copy of the sources (tests/alarm.mk) and an
# ECO on the routed release 1.1 top (flow/alarm/alarm.mk). The project's
# scripts run on the changed top by taking its files in place of the
# frozen top's, with folders of their own.
ALARM_DIR         := $(BUILD)/alarm
ALARM_ECO_DIR     := $(ALARM_DIR)/eco
ALARM_DEF         := $(ALARM_ECO_DIR)/orthosie_alarm.def
ALARM_GDS         := $(ALARM_ECO_DIR)/orthosie_alarm.gds
SIGNOFF_ALARM_DIR := $(BUILD)/signoff/alarm_full

ALARM_TOP_VARS = TOP_RESULTS=$(ALARM_ECO_DIR) TOP_FINAL_DEF=$(ALARM_DEF) TOP_FINAL_GDS=$(ALARM_GDS) \
  DROP_TOP_REPORT=$(SIGNOFF_ALARM_DIR)/report.json SCAN_DIR=$(ALARM_DIR)/scan FLAT_DIR=$(ALARM_DIR)/flat \
  HOLD_CLASS_DIR=$(ALARM_DIR)/hold_class POWER_DIR=$(ALARM_DIR)/power HANDOFF_DIR=$(ALARM_DIR)/handoff

include $(ROOT)/tests/alarm.mk
include $(ROOT)/flow/alarm/alarm.mk

.PHONY: signoff-alarm alarm-checks alarm-handoff alarm-images

$(SIGNOFF_ALARM_DIR)/report.json: $(ALARM_GDS) $(ROOT)/signoff/orthosie_alarm.toml \
    $(ROOT)/constraints/orthosie_func.sdc $(ROOT)/constraints/orthosie_shift.sdc
	@mkdir -p $(@D)
	cd $(ROOT) && signoff run signoff/orthosie_alarm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(SIGNOFF_RECORD) --out $(@D) \
	  $(SIGNOFF_TOP_VARS) > $(@D).txt 2>&1 \
	  || { tail -40 $(@D).txt; exit 1; }
	tail -40 $(@D).txt

signoff-alarm: $(SIGNOFF_ALARM_DIR)/report.json

# The project's scripts on the changed top, each run whatever the others gave
ALARM_CHECKS := check-scan-shift check-clocks clock-tables check-vt check-flat power hold-classes check-levels

alarm-checks:
	@status=0; \
	for check in $(ALARM_CHECKS); do \
	  $(MAKE) --no-print-directory $(ALARM_TOP_VARS) $$check || { echo "$$check: FAILED"; status=1; }; \
	done; \
	exit $$status

alarm-handoff:
	$(MAKE) --no-print-directory $(ALARM_TOP_VARS) handoff check-handoff

# The changed top with the ECO's cells marked, whole and in the top strip
.PHONY: alarm-images
alarm-images:
	@mkdir -p $(BUILD)/images
	$(PYTHON_EXE) $(ROOT)/scripts/structure_image.py $(BUILD)/images/alarm_structure.png $(ALARM_DEF) \
	  $(STRUCTURE_LEFS) $(SLICE_LEF) --width 2400 --height 1000 --start $(TOP_FINAL_DEF)
	$(PYTHON_EXE) $(ROOT)/scripts/structure_image.py $(BUILD)/images/alarm_strip.png $(ALARM_DEF) \
	  $(STRUCTURE_LEFS) $(SLICE_LEF) --width 2400 --height 560 --start $(TOP_FINAL_DEF) --window 180,-2,534,78
