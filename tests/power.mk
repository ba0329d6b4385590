# ===========================================================================
# power.mk : full-load, short-range and idle power figures
# ===========================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../tools/power.mk

POWER_DIR = $(BUILD)/power

.PHONY: power

# A level is taken routed once its netlist and parasitics exist, and placed
# before that, when its figures are marked as estimates.
power:
	@mkdir -p $(POWER_DIR)
	@if [ -f $(SLICE_RESULTS)/6_final.v ] && [ -f $(SLICE_RESULTS)/6_final.spef ]; then \
	  slice="--slice-netlist $(SLICE_RESULTS)/6_final.v --slice-spef $(SLICE_RESULTS)/6_final.spef \
	    --slice-sdc $(SLICE_RESULTS)/6_final.sdc"; \
	else \
	  slice="--slice-def $(SLICE_WORK)/placed.def --slice-sdc $(ROOT)/constraints/slice_func.sdc"; \
	fi; \
	if [ -f $(TOP_RESULTS)/6_final.v ] && [ -f $(TOP_RESULTS)/6_final.spef ]; then \
	  top="--top-netlist $(TOP_RESULTS)/6_final.v --top-spef $(TOP_RESULTS)/6_final.spef \
	    --top-sdc $(TOP_RESULTS)/6_final.sdc"; \
	else \
	  top="--top-def $(TOP_DEF) --top-sdc $(ROOT)/constraints/orthosie_func.sdc"; \
	fi; \
	python3 $(ROOT)/scripts/power_figures.py --out $(POWER_DIR) $$slice $$top \
	  --slice-lef $(SLICE_LEF) --slice-liberty $(SLICE_WORK)/orthosie_slice_tt.lib \
	  --slice-limits $(ROOT)/signoff/slice.limits.toml --top-limits $(ROOT)/signoff/orthosie.limits.toml \
	  --simulate '$(POWER_SIMULATE)' --activity '$(POWER_ACTIVITY)' --threads $(POWER_THREADS)
