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
