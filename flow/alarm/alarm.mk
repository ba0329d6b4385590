# ===========================================================================
# alarm.mk : interference alarm, resynthesis and ECO of the routed top
# ===========================================================================
# The change starts from release 1.1's routed top, $(TOP_RESULTS)/6_final.odb
# with its netlist and slice views, which are taken as they lie: make
# gds-top builds them. Their contents go into the stamps, so a changed start
# redoes the change, but make does not rebuild them from here.

include $(ROOT)/tools/alarm_eco.mk

ALARM_DIR       = $(BUILD)/alarm
ALARM_RTL_FILES = $(addprefix $(ALARM_DIR)/src/rtl/,$(notdir $(RTL_FILES)))
ALARM_SYNTH_DIR = $(ALARM_DIR)/synth_top
ALARM_NETLIST   = $(ALARM_SYNTH_DIR)/orthosie.v
ALARM_COMPARE   = $(ALARM_DIR)/compare
ALARM_PATCH     = $(ALARM_COMPARE)/patch.tcl
ALARM_WORK      = $(ALARM_DIR)/eco_work
ALARM_RESULTS   = $(ALARM_WORK)/results/asap7/orthosie/base
ALARM_REPORTS   = $(ALARM_WORK)/reports/asap7/orthosie/base
ALARM_OUT       = $(ALARM_DIR)/eco
ALARM_START     = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------
ALARM_CORES        ?= 4
# Fewest new sinks that a clock leaf may take, and most sinks a leaf may
# carry for each unit of its cell's drive (eco_clock.tcl)
ALARM_LEAF_ADDS    ?= 4
# With the scripted levels, the new flops that find no room take leaves of
# their own (eco_clock.tcl): cell, most flops a leaf, and 1 or 0
ALARM_LEAF_LOAD    ?= 4
ALARM_NEW_LEAF_CELL  ?= BUFx10_ASAP7_75t_L
ALARM_NEW_LEAF_SINKS ?= 24
ifeq ($(TOP_CLOCK_STRUCTURE),scripted)
ALARM_NEW_LEAVES   ?= 1
else
ALARM_NEW_LEAVES   ?= 0
endif
# Frozen gates on late paths into the new logic that may move to the faster
# flavour in place (eco_repair.tcl). The sign-off goals allow 20 resized
# cells.
ALARM_FROZEN_SWAPS ?= 16
# Clock uncertainty that the repair sees at the ends of the changed paths,
# in place of core_clk's 30 ps (setup) and 8 ps (hold) in the constraints:
# 25 ps of setup and 14 ps of hold are kept in hand there, since sign-off
# reads the slack of the whole top against release 1.1's within 5 ps. With
# 10 ps of hold in hand, sign-off read 9.2 ps on the new beat_limit flops
# where the router read 13.9 ps.
ALARM_END_SETUP_UNCERTAINTY ?= 55
ALARM_END_HOLD_UNCERTAINTY  ?= 22
# Slack below which the timing report counts an endpoint
ALARM_TIMING_MARGIN ?= 6

ALARM_LIBERTY = $(foreach flavour,RVT LVT, \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(SLICE_LIB)

ALARM_SETTINGS = $(ALARM_CORES) $(ALARM_LEAF_ADDS) $(ALARM_LEAF_LOAD) $(ALARM_FROZEN_SWAPS) \
  $(ALARM_NEW_LEAVES) $(ALARM_NEW_LEAF_CELL) $(ALARM_NEW_LEAF_SINKS) \
  $(ALARM_END_SETUP_UNCERTAINTY) $(ALARM_END_HOLD_UNCERTAINTY)

# The top's own flow settings, in a work folder of the change
ALARM_FLOW = $(TOP_FLOW) WORK_HOME=$(ALARM_WORK) NUM_CORES=$(ALARM_CORES) \
  ALARM_PATCH=$(ALARM_PATCH) ALARM_LEAF_ADDS=$(ALARM_LEAF_ADDS) ALARM_LEAF_LOAD=$(ALARM_LEAF_LOAD) \
  ALARM_FROZEN_SWAPS=$(ALARM_FROZEN_SWAPS) ALARM_NEW_LEAVES=$(ALARM_NEW_LEAVES) \
  ALARM_NEW_LEAF_CELL=$(ALARM_NEW_LEAF_CELL) ALARM_NEW_LEAF_SINKS=$(ALARM_NEW_LEAF_SINKS) \
  ALARM_END_SETUP_UNCERTAINTY=$(ALARM_END_SETUP_UNCERTAINTY) ALARM_END_HOLD_UNCERTAINTY=$(ALARM_END_HOLD_UNCERTAINTY)

# $(call alarm_session,SCRIPT,LOG_STEM): one session of the router in the
# work folder, its log kept whole and its tail shown on failure
define alarm_session
$(ALARM_FLOW) run RUN_SCRIPT=$(ROOT)/flow/alarm/$(1) RUN_LOG_NAME_STEM=$(2) > $(ALARM_WORK)/$(2).txt 2>&1 \
  || { tail -30 $(ALARM_WORK)/$(2).txt; exit 1; }
grep -h 'FLW-10[0-9][0-9]' $(ALARM_WORK)/$(2).txt || true
endef

.PHONY: alarm-synth alarm-compare alarm-eco alarm-timing alarm-equiv

# ---------------------------------------------------------------------------
# Resynthesis
# ---------------------------------------------------------------------------
# The patched copy of the RTL comes from alarm-copy (tests/alarm.mk).
$(STAMPS)/alarm-synth: $(ALARM_COPY_DONE) slice-synth-view FORCE
	@for file in $(ALARM_RTL_FILES); do \
	  test -f $$file || { echo "$$file is missing: the patched copy (make alarm-copy) comes first"; exit 1; }; \
	done
	$(call refresh_stamp,$@,$(ALARM_RTL_FILES) $(SYNTH_SCRIPTS) $(ROOT)/constraints/orthosie_func.sdc $(SLICE_SYNTH_LIB),$(NUM_CORES))

$(ALARM_NETLIST): $(STAMPS)/alarm-synth
	@mkdir -p $(@D)
	cd $(ROOT) && SLICE_LIBERTY=$(SLICE_SYNTH_LIB) $(call synthesize,top,$(@D),$(ALARM_RTL_FILES)) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	mv $(@D)/synth.v $@
	$(call synthesis_summary,$(@D)/synth.log)

alarm-synth: $(ALARM_NETLIST)

# ---------------------------------------------------------------------------
# Netlist comparison
# ---------------------------------------------------------------------------
# The report lists what the ECO must change, and the patch holds the cones.
$(STAMPS)/alarm-compare: $(ALARM_NETLIST) FORCE
	$(call refresh_stamp,$@,$(TOP_NETLIST) $(ALARM_NETLIST) $(SLICE_SYNTH_LIB) $(ROOT)/scripts/compare_netlists.py,)

$(ALARM_PATCH): $(STAMPS)/alarm-compare
	@mkdir -p $(@D)
	python3 $(ROOT)/scripts/compare_netlists.py --frozen $(TOP_NETLIST) --patched $(ALARM_NETLIST) \
	  --liberty $(ALARM_LIBERTY) --report $(ALARM_COMPARE)/report.txt --patch $@

alarm-compare: $(ALARM_PATCH)

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------
# Logic, scan, clock, placement and routing in one session, since the
# incremental global route follows the edits from start to end; then the
# repair, and the finish with fill, final views and figures. Each step
# leaves a database in ALARM_RESULTS (alarm_1_logic.odb to
# alarm_6_repair.odb, then 6_final.odb).
ALARM_ECO_SCRIPTS = $(addprefix $(ROOT)/flow/alarm/,eco.tcl eco_procs.tcl eco_logic.tcl eco_scan.tcl \
    eco_clock.tcl eco_place.tcl eco_route.tcl eco_repair.tcl eco_finish.tcl) \
  $(ROOT)/flow/common/hold_delay_cells.tcl $(ROOT)/flow/orthosie/port_registers.tcl \
  $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) $(ROOT)/constraints/orthosie_func.sdc $(ROOT)/flow/alarm/alarm.mk

$(STAMPS)/alarm-eco: $(ALARM_PATCH) FORCE
	$(call refresh_stamp,$@,$(ALARM_START) $(ALARM_PATCH) $(ALARM_ECO_SCRIPTS) $(SLICE_LEF) $(SLICE_LIBS),$(ALARM_SETTINGS))

$(ALARM_RESULTS)/alarm_5_route.odb: $(STAMPS)/alarm-eco
	rm -rf $(ALARM_WORK) $(ALARM_OUT)
	mkdir -p $(ALARM_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ALARM_RESULTS)/alarm_0_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ALARM_RESULTS)/alarm_0_start.sdc
	$(call alarm_session,eco.tcl,alarm_1_eco)

$(ALARM_RESULTS)/alarm_6_repair.odb: $(ALARM_RESULTS)/alarm_5_route.odb
	$(call alarm_session,eco_repair.tcl,alarm_2_repair)

$(ALARM_RESULTS)/6_final.def: $(ALARM_RESULTS)/alarm_6_repair.odb
	$(call alarm_session,eco_finish.tcl,alarm_3_finish)
	cp $(ALARM_RESULTS)/alarm_0_start.sdc $(ALARM_RESULTS)/6_final.sdc

# The flow's GDS merge, with the slice's GDS (route.mk). The folder also
# holds the result under the flow's own names, for the project's scripts
# that read a routed top from one folder.
$(ALARM_OUT)/orthosie_alarm.gds: $(ALARM_RESULTS)/6_final.def
	$(ALARM_FLOW) do-gds > $(ALARM_WORK)/alarm_4_gds.txt 2>&1 || { tail -30 $(ALARM_WORK)/alarm_4_gds.txt; exit 1; }
	@mkdir -p $(@D)
	for kind in odb def v spef; do cp $(ALARM_RESULTS)/6_final.$$kind $(@D)/orthosie_alarm.$$kind; done
	cp $(ALARM_REPORTS)/alarm_figures.txt $(ALARM_COMPARE)/report.txt $(@D)/
	cd $(@D) && for kind in odb def v spef; do ln -sf orthosie_alarm.$$kind 6_final.$$kind; done
	cp $(ALARM_RESULTS)/6_final.sdc $(@D)/6_final.sdc
	cp $(ALARM_NETLIST) $(@D)/1_2_yosys.v
	cp $(ALARM_RESULTS)/6_final.gds $@

alarm-eco: $(ALARM_OUT)/orthosie_alarm.gds
	$(MAKE) --no-print-directory alarm-timing
	@cat $(ALARM_OUT)/alarm_figures.txt

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
# Both modes as sign-off reads them, of the start and of the result, with
# the paths through the ECO's cells
ALARM_TIMING = $(ALARM_OUT)/timing.txt

# $(call alarm_timing,LABEL,DATABASE,SPEF,MODE)
define alarm_timing
$(ALARM_FLOW) run RUN_SCRIPT=$(ROOT)/flow/alarm/eco_timing.tcl RUN_LOG_NAME_STEM=alarm_timing_$(1)_$(4) \
  TIMING_LABEL=$(1) TIMING_DB=$(2) TIMING_SPEF=$(3) TIMING_MODE=$(4) TIMING_MARGIN=$(ALARM_TIMING_MARGIN) \
  TIMING_NEW_CELLS=$(ALARM_RESULTS)/alarm_new_cells.txt > $(ALARM_WORK)/alarm_timing_$(1)_$(4).txt 2>&1 \
  || { tail -30 $(ALARM_WORK)/alarm_timing_$(1)_$(4).txt; exit 1; }
sed -n '/^==== /,$$p' $(ALARM_WORK)/alarm_timing_$(1)_$(4).txt >> $(ALARM_TIMING).new
endef

$(ALARM_TIMING): $(ALARM_OUT)/orthosie_alarm.gds $(ROOT)/flow/alarm/eco_timing.tcl $(ROOT)/constraints/orthosie_shift.sdc
	rm -f $@.new
	$(call alarm_timing,start,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef,func)
	$(call alarm_timing,alarm,$(ALARM_OUT)/orthosie_alarm.odb,$(ALARM_OUT)/orthosie_alarm.spef,func)
	$(call alarm_timing,start,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef,shift)
	$(call alarm_timing,alarm,$(ALARM_OUT)/orthosie_alarm.odb,$(ALARM_OUT)/orthosie_alarm.spef,shift)
	mv $@.new $@
	grep '^SLACK' $@

alarm-timing: $(ALARM_TIMING)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# The routed netlist against the patched RTL, with scan held off
alarm-equiv: $(ALARM_OUT)/orthosie_alarm.gds $(ALARM_NETLIST)
	$(call prove_alarm_netlist,$(ALARM_DIR)/equivalence,$(ALARM_NETLIST),$(ALARM_OUT)/orthosie_alarm.v, \
	  $(ALARM_SYNTH_DIR)/stages,$(ALARM_CORES),$(ALARM_RTL_FILES))
