# ===========================================================================
# handoff.mk : views of both routed levels for integration
# ===========================================================================

include $(ROOT)/tools/handoff.mk

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_SLICE   := $(HANDOFF_DIR)/slice
HANDOFF_TOP     := $(HANDOFF_DIR)/top
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)

HANDOFF_SLICE_DB := $(SLICE_RESULTS)/6_final.odb
HANDOFF_TOP_DB   := $(TOP_RESULTS)/6_final.odb

HANDOFF_SLICE_FILES := $(addprefix $(HANDOFF_SLICE)/,orthosie_slice.gds orthosie_slice.lef \
  orthosie_slice_ss.lib orthosie_slice_tt.lib orthosie_slice_ff.lib \
  orthosie_slice_ss_clock.txt orthosie_slice_tt_clock.txt orthosie_slice_ff_clock.txt orthosie_slice.v \
  orthosie_slice_physical.v orthosie_slice.spef slice_func.sdc slice_shift.sdc)
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/,orthosie.gds orthosie.lef \
  orthosie_ss.lib orthosie_tt.lib orthosie_ff.lib orthosie.v \
  orthosie_physical.v orthosie.spef orthosie_func.sdc orthosie_shift.sdc)

.PHONY: handoff check-handoff

handoff: $(HANDOFF_SLICE_FILES) $(HANDOFF_TOP_FILES)
	@ls -l $^

# A layout stage is named only while one of its final files is missing, so
# that a changed flow script never reroutes a signed-off layout here.
handoff_stage = $(if $(filter-out $(wildcard $(1)),$(1)),$(2))

SLICE_FINAL_FILES := $(HANDOFF_SLICE_DB) $(SLICE_RESULTS)/6_final.spef $(SLICE_RESULTS)/6_final.def \
  $(SLICE_WORK)/orthosie_slice.gds $(SLICE_LEF) $(SLICE_LIBS)
TOP_FINAL_FILES   := $(HANDOFF_TOP_DB) $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.def $(TOP_FINAL_GDS)
SLICE_STAGE = $(call handoff_stage,$(SLICE_FINAL_FILES),gds-slice slice-views)
TOP_STAGE   = $(call handoff_stage,$(TOP_FINAL_FILES),gds-top)

$(HANDOFF_SLICE) $(HANDOFF_TOP) $(HANDOFF_WORK):
	mkdir -p $@

# ===========================================================================
# Slice
# ===========================================================================
# The abstract and timing views are those that the top was routed and
# signed off with, so they are copied, not written again.
$(HANDOFF_SLICE)/orthosie_slice.lef: $(HANDOFF_SLICE_DB) | $(SLICE_STAGE) $(HANDOFF_SLICE)
	cp $(SLICE_LEF) $@

$(HANDOFF_SLICE)/orthosie_slice_%.lib: $(HANDOFF_SLICE_DB) | $(SLICE_STAGE) $(HANDOFF_SLICE)
	cp $(SLICE_WORK)/orthosie_slice_$*.lib $@

# The port register insertion of each corner, which the top's clock tree
# step balances against
$(HANDOFF_SLICE)/orthosie_slice_%_clock.txt: $(HANDOFF_SLICE_DB) | $(SLICE_STAGE) $(HANDOFF_SLICE)
	cp $(SLICE_WORK)/orthosie_slice_$*_clock.txt $@

$(HANDOFF_SLICE)/orthosie_slice.spef: $(HANDOFF_SLICE_DB) | $(SLICE_STAGE) $(HANDOFF_SLICE)
	cp $(SLICE_RESULTS)/6_final.spef $@

# The functional SDC with the mode of sign-off selected in its own text
# (scripts/handoff_sdc.py), the shift SDC as it is
$(HANDOFF_SLICE)/slice_func.sdc: $(ROOT)/constraints/slice_func.sdc $(ROOT)/scripts/handoff_sdc.py | $(HANDOFF_SLICE)
	$(HANDOFF_PYTHON) $(ROOT)/scripts/handoff_sdc.py $< $@

$(HANDOFF_SLICE)/slice_shift.sdc: $(ROOT)/constraints/slice_shift.sdc | $(HANDOFF_SLICE)
	cp $< $@

$(HANDOFF_SLICE)/orthosie_slice.gds: $(HANDOFF_SLICE_DB) $(ROOT)/scripts/check_gds_merge.py | $(SLICE_STAGE) $(HANDOFF_SLICE) $(HANDOFF_WORK)
	$(HANDOFF_PYTHON) $(ROOT)/scripts/check_gds_merge.py $(SLICE_WORK)/orthosie_slice.gds \
	  --def $(SLICE_RESULTS)/6_final.def --top orthosie_slice --allow-empty 'fakeram*' \
	  > $(HANDOFF_WORK)/slice_gds.txt || { cat $(HANDOFF_WORK)/slice_gds.txt; exit 1; }
	cp $(SLICE_WORK)/orthosie_slice.gds $@

$(HANDOFF_SLICE)/orthosie_slice.v $(HANDOFF_SLICE)/orthosie_slice_physical.v &: $(HANDOFF_SLICE_DB) $(ROOT)/flow/handoff/write_physical.tcl | $(SLICE_STAGE) $(HANDOFF_SLICE) $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_SLICE_DB) HANDOFF_NETLIST=$(HANDOFF_SLICE)/orthosie_slice.v \
	  HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_SLICE)/orthosie_slice_physical.v \
	  $(call handoff_session,$(ROOT)/flow/handoff/write_physical.tcl,$(HANDOFF_WORK)/slice_physical.log) \
	  || { tail -20 $(HANDOFF_WORK)/slice_physical.log; exit 1; }

# ===========================================================================
# Top level
# ===========================================================================
$(HANDOFF_TOP)/orthosie.spef: $(HANDOFF_TOP_DB) | $(TOP_STAGE) $(HANDOFF_TOP)
	cp $(TOP_RESULTS)/6_final.spef $@

$(HANDOFF_TOP)/orthosie_func.sdc: $(ROOT)/constraints/orthosie_func.sdc $(ROOT)/scripts/handoff_sdc.py | $(HANDOFF_TOP)
	$(HANDOFF_PYTHON) $(ROOT)/scripts/handoff_sdc.py $< $@

$(HANDOFF_TOP)/orthosie_shift.sdc: $(ROOT)/constraints/orthosie_shift.sdc | $(HANDOFF_TOP)
	cp $< $@

$(HANDOFF_TOP)/orthosie.gds: $(HANDOFF_TOP_DB) $(ROOT)/scripts/check_gds_merge.py | $(TOP_STAGE) $(HANDOFF_TOP) $(HANDOFF_WORK)
	$(HANDOFF_PYTHON) $(ROOT)/scripts/check_gds_merge.py $(TOP_FINAL_GDS) \
	  --def $(TOP_RESULTS)/6_final.def --top orthosie --allow-empty 'fakeram*' \
	  > $(HANDOFF_WORK)/top_gds.txt || { cat $(HANDOFF_WORK)/top_gds.txt; exit 1; }
	cp $(TOP_FINAL_GDS) $@

$(HANDOFF_TOP)/orthosie.v $(HANDOFF_TOP)/orthosie_physical.v $(HANDOFF_TOP)/orthosie.lef &: $(HANDOFF_TOP_DB) $(ROOT)/flow/handoff/write_physical.tcl | $(TOP_STAGE) $(HANDOFF_TOP) $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_NETLIST=$(HANDOFF_TOP)/orthosie.v \
	  HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_TOP)/orthosie_physical.v HANDOFF_LEF=$(HANDOFF_TOP)/orthosie.lef \
	  $(call handoff_session,$(ROOT)/flow/handoff/write_physical.tcl,$(HANDOFF_WORK)/top_physical.log) \
	  || { tail -20 $(HANDOFF_WORK)/top_physical.log; exit 1; }

# ---------------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------------
# The top's cells and memories at the corner, with the slice's own view of
# that corner in place of its netlist
HANDOFF_CORNER_ss := SS
HANDOFF_CORNER_tt := TT
HANDOFF_CORNER_ff := FF

$(HANDOFF_WORK)/orthosie_views.sdc: $(ROOT)/constraints/orthosie_func.sdc | $(HANDOFF_WORK)
	grep -v '^set_driving_cell' $< > $@

HANDOFF_LIB_LISTS := $(foreach corner,ss tt ff,$(HANDOFF_WORK)/top_$(corner)_libs.txt)
.SECONDARY: $(HANDOFF_LIB_LISTS)

$(HANDOFF_WORK)/top_%_libs.txt: $(HANDOFF_SLICE)/orthosie_slice_%.lib | $(HANDOFF_WORK)
	printf '%s\n' $(call flat_libs,$(HANDOFF_CORNER_$*)) $< > $@

$(HANDOFF_TOP)/orthosie_%.lib: $(HANDOFF_WORK)/top_%_libs.txt $(HANDOFF_WORK)/orthosie_views.sdc $(HANDOFF_TOP_DB) \
    $(ROOT)/flow/handoff/write_timing.tcl | $(TOP_STAGE) $(HANDOFF_TOP)
	HANDOFF_LIBS=$< HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_SDC=$(HANDOFF_WORK)/orthosie_views.sdc \
	  HANDOFF_SPEF=$(TOP_RESULTS)/6_final.spef HANDOFF_LIB=$@ HANDOFF_LIBRARY=orthosie_$* HANDOFF_CELL=orthosie \
	  $(call handoff_session,$(ROOT)/flow/handoff/write_timing.tcl,$(HANDOFF_WORK)/top_timing_$*.log) \
	  || { tail -20 $(HANDOFF_WORK)/top_timing_$*.log; exit 1; }

# ===========================================================================
# Comparison of the timing views with the timing they model
# ===========================================================================
# Flat timing of both levels and the top on the slice's views, in the
# sign-off reading of the functional mode, then the top's own ports in the
# reading that its views were written from, at each corner. Then each
# level's hand-off functional SDC, read without SIGNOFF_MODE and with the
# flow's margins in the environment, against the source SDC read as
# sign-off reads it: the timer's constraints must be equal line by line.
HANDOFF_COMPARE := $(HANDOFF_DIR)/compare

check-handoff: handoff
	@mkdir -p $(HANDOFF_COMPARE)
	@for corner in ss tt ff; do \
	  libs=$(HANDOFF_WORK)/top_$${corner}_libs.txt; \
	  common="ABSTRACT_CORNER=$$corner ABSTRACT_MODE=func ABSTRACT_TOP_V=$(HANDOFF_TOP)/orthosie.v \
	    ABSTRACT_TOP_SPEF=$(HANDOFF_TOP)/orthosie.spef"; \
	  grep -v orthosie_slice $$libs > $(HANDOFF_COMPARE)/flat_$${corner}_libs.txt; \
	  env $$common ABSTRACT_VIEW=flat ABSTRACT_LIBS=$(HANDOFF_COMPARE)/flat_$${corner}_libs.txt \
	    ABSTRACT_SLICE_V=$(HANDOFF_SLICE)/orthosie_slice.v ABSTRACT_SLICE_SPEF=$(HANDOFF_SLICE)/orthosie_slice.spef \
	    ABSTRACT_SDC=$(ROOT)/constraints/orthosie_func.sdc \
	    $(call handoff_session,$(ROOT)/scripts/abstract_timing.tcl,$(HANDOFF_COMPARE)/flat_$$corner.txt) || true; \
	  env $$common ABSTRACT_VIEW=abstract ABSTRACT_LIBS=$$libs ABSTRACT_SDC=$(ROOT)/constraints/orthosie_func.sdc \
	    $(call handoff_session,$(ROOT)/scripts/abstract_timing.tcl,$(HANDOFF_COMPARE)/abstract_$$corner.txt) || true; \
	  env $$common ABSTRACT_VIEW=ports ABSTRACT_LIBS=$$libs ABSTRACT_SDC=$(HANDOFF_WORK)/orthosie_views.sdc \
	    $(call handoff_session,$(ROOT)/scripts/abstract_timing.tcl,$(HANDOFF_COMPARE)/ports_$$corner.txt) || true; \
	done
	@for level in slice top; do \
	  if [ $$level = slice ]; then \
	    libs=$(HANDOFF_COMPARE)/flat_tt_libs.txt; netlist=$(HANDOFF_SLICE)/orthosie_slice.v; top=orthosie_slice; \
	    source=$(ROOT)/constraints/slice_func.sdc; copy=$(HANDOFF_SLICE)/slice_func.sdc; \
	  else \
	    libs=$(HANDOFF_WORK)/top_tt_libs.txt; netlist=$(HANDOFF_TOP)/orthosie.v; top=orthosie; \
	    source=$(ROOT)/constraints/orthosie_func.sdc; copy=$(HANDOFF_TOP)/orthosie_func.sdc; \
	  fi; \
	  common="SDC_READING_LIBS=$$libs SDC_READING_NETLIST=$$netlist SDC_READING_TOP=$$top"; \
	  env -u FLOW_HOLD_MARGIN -u FLOW_INPUT_LEAD $$common SIGNOFF_MODE=func SDC_READING_SDC=$$source \
	    SDC_READING_OUT=$(HANDOFF_COMPARE)/$${level}_sdc_signoff.sdc \
	    $(call handoff_session,$(ROOT)/scripts/sdc_reading.tcl,$(HANDOFF_COMPARE)/$${level}_sdc_signoff.log) \
	    || { tail -20 $(HANDOFF_COMPARE)/$${level}_sdc_signoff.log; exit 1; }; \
	  env -u SIGNOFF_MODE $$common FLOW_HOLD_MARGIN=10 FLOW_INPUT_LEAD=10 SDC_READING_SDC=$$copy \
	    SDC_READING_OUT=$(HANDOFF_COMPARE)/$${level}_sdc_handoff.sdc \
	    $(call handoff_session,$(ROOT)/scripts/sdc_reading.tcl,$(HANDOFF_COMPARE)/$${level}_sdc_handoff.log) \
	    || { tail -20 $(HANDOFF_COMPARE)/$${level}_sdc_handoff.log; exit 1; }; \
	  if diff $(HANDOFF_COMPARE)/$${level}_sdc_signoff.sdc $(HANDOFF_COMPARE)/$${level}_sdc_handoff.sdc \
	      > $(HANDOFF_COMPARE)/$${level}_sdc.diff; then \
	    echo "hand-off SDC of the $$level: read without SIGNOFF_MODE and with the flow's margins set, equal to sign-off's reading"; \
	  else \
	    echo "HAND-OFF SDC FAIL: the $$level's copy differs from sign-off's reading ($(HANDOFF_COMPARE)/$${level}_sdc.diff)"; \
	    exit 1; \
	  fi; \
	done
	python3 $(ROOT)/scripts/compare_abstracts.py \
	  $(foreach corner,ss tt ff,--slice $(HANDOFF_CORNER_$(corner)) $(HANDOFF_COMPARE)/flat_$(corner).txt $(HANDOFF_COMPARE)/abstract_$(corner).txt) \
	  $(foreach corner,ss tt ff,--top $(HANDOFF_CORNER_$(corner)) $(HANDOFF_COMPARE)/ports_$(corner).txt $(HANDOFF_TOP)/orthosie_$(corner).lib) \
	  | tee $(HANDOFF_COMPARE)/comparison.txt
