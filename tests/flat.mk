# ===========================================================================
# flat.mk : timing across the slice and the top, every corner and mode
# ===========================================================================

include $(ROOT)/tools/flat.mk

FLAT_DIR        ?= $(BUILD)/flat
FLAT_SLICE_DIR  ?= $(SLICE_RESULTS)
FLAT_TOP_DIR    ?= $(TOP_RESULTS)
FLAT_CORNERS    := slow typical fast
FLAT_MODES      := func shift
NLDM            := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Liberty of the flavours in use, by corner
flat_libs = $(foreach vt,RVT LVT,\
  $(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram7_256x32.lib $(NLDM)/fakeram_256x64.lib

corner_name_slow    := SS
corner_name_typical := TT
corner_name_fast    := FF

.PHONY: check-flat

check-flat:
	@mkdir -p $(FLAT_DIR)
	@for file in $(FLAT_SLICE_DIR)/6_final.v $(FLAT_SLICE_DIR)/6_final.spef $(FLAT_TOP_DIR)/6_final.v $(FLAT_TOP_DIR)/6_final.spef; do \
	  test -s $$file || { echo "FLAT TIMING FAIL: missing $$file"; exit 1; }; \
	done
	$(foreach corner,$(FLAT_CORNERS),printf '%s\n' $(call flat_libs,$(corner_name_$(corner))) > $(FLAT_DIR)/$(corner)_libs.txt;)
	@for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LIBS=$(FLAT_DIR)/$${corner}_libs.txt FLAT_ROOT=$(ROOT) \
	    FLAT_SLICE_V=$(FLAT_SLICE_DIR)/6_final.v FLAT_SLICE_SPEF=$(FLAT_SLICE_DIR)/6_final.spef \
	    FLAT_TOP_V=$(FLAT_TOP_DIR)/6_final.v FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/6_final.spef \
	    $(call flat_time,$(FLAT_DIR)/$${mode}_$${corner}.log) || true; \
	  done; \
	done
	python3 $(ROOT)/scripts/check_flat_timing.py $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode)_$(corner).log))

# ---------------------------------------------------------------------------
# Hold buffers by class
# ---------------------------------------------------------------------------
# Each routed level's hold buffers, by the mode and path they protect, at
# the corners where hold binds. The tables go to build/hold_class.
HOLD_CLASS_DIR ?= $(BUILD)/hold_class

.PHONY: hold-classes
hold-classes:
	@mkdir -p $(HOLD_CLASS_DIR)
	@status=0; \
	for corner in FF SS; do \
	  lib=$$(echo $$corner | tr A-Z a-z); \
	  HOLD_DB=$(SLICE_RESULTS)/6_final.odb HOLD_SPEF=$(SLICE_RESULTS)/6_final.spef \
	  HOLD_SDC=$(ROOT)/constraints/slice_func.sdc HOLD_CORNER=$$corner \
	  HOLD_SYNTH_NETLIST=$(SLICE_RESULTS)/1_2_yosys.v HOLD_TABLE=$(HOLD_CLASS_DIR)/slice_$$lib.txt \
	  $(call hold_class_session,$(HOLD_CLASS_DIR)/slice_$$lib.log) || { tail -5 $(HOLD_CLASS_DIR)/slice_$$lib.log; status=1; }; \
	  HOLD_DB=$(TOP_RESULTS)/6_final.odb HOLD_SPEF=$(TOP_RESULTS)/6_final.spef \
	  HOLD_SDC=$(ROOT)/constraints/orthosie_func.sdc HOLD_CORNER=$$corner \
	  HOLD_BLOCK_LIBS=$(SLICE_WORK)/orthosie_slice_$$lib.lib \
	  HOLD_SYNTH_NETLIST=$(TOP_RESULTS)/1_2_yosys.v HOLD_TABLE=$(HOLD_CLASS_DIR)/top_$$lib.txt \
	  $(call hold_class_session,$(HOLD_CLASS_DIR)/top_$$lib.log) || { tail -5 $(HOLD_CLASS_DIR)/top_$$lib.log; status=1; }; \
	done; \
	grep -h -A12 '^Class' $(HOLD_CLASS_DIR)/slice_ff.txt $(HOLD_CLASS_DIR)/top_ff.txt | grep -v '^Buffers by'; \
	exit $$status
