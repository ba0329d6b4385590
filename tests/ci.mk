# ===========================================================================
# ci.mk : continuous-integration run of the slice and the top
# ===========================================================================

include $(ROOT)/tools/ci_tools.mk

CI_DIR        = $(BUILD)/ci
CI_CORES     ?= 8
CI_SUB_MAKE   = $(MAKE) --no-print-directory -C $(ROOT)
PLACED_DEF    = $(SLICE_WORK)/placed.def

CI_SLICE_CHECKS := lock,design,bench
CI_TOP_CHECKS   := lock,design,bench,coverage,mutants
CI_ALARM_CHECKS := lock,design,bench,coverage,mutants

# The project checks join the run once tests/checks.mk defines them
CI_CHECKS := $(shell grep -qs '^check-project:' $(ROOT)/tests/checks.mk && echo checks)

# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------
# Each step is NAME or NAME:NEEDED. A step whose needed step failed is not
# run and counts as failed. The layout goes first, so that a broken
# constraint or floorplan shows within minutes.
CI_STEPS := flow place:flow equivalence:place slice-early:place floorplan:place \
            synth-top:place top-early:synth-top signoff-slice signoff-top one-lane $(CI_CHECKS) \
            alarm-copy signoff-alarm:alarm-copy

.PHONY: ci $(addprefix ci-step-,$(foreach step,$(CI_STEPS),$(firstword $(subst :, ,$(step)))))

ci:
	@python3 $(ROOT)/scripts/ci_run.py --logs $(CI_DIR) --make "$(MAKE) --no-print-directory -C $(ROOT) NUM_CORES=$(CI_CORES)" \
	  $(CI_STEPS)

# $(call signoff_verdict,CONFIG,OUT_DIR,ARGUMENTS): a run fails on a
# non-zero exit, and on a last verdict line of FAIL or ERROR
define signoff_verdict
@mkdir -p $(dir $(2))
@echo "signoff run $(1) $(3) -j $(CI_CORES) --out $(2)"; \
if signoff run $(1) $(3) -j $(CI_CORES) --out $(2) > $(2).txt 2>&1; then status=0; else status=$$?; fi; \
cat $(2).txt; \
verdict=$$(grep '^SIGNOFF ' $(2).txt | tail -n 1 || true); \
if [ $$status -ne 0 ] || [ -z "$$verdict" ] || [[ "$$verdict" =~ ^SIGNOFF\ (FAIL|ERROR) ]]; then \
  echo "signoff run $(1) failed (exit $$status)"; exit 1; \
fi
endef

# ---------------------------------------------------------------------------
# Slice layout
# ---------------------------------------------------------------------------
ci-step-flow:
	$(CI_SUB_MAKE) ci-flow

ci-step-place:
	$(CI_SUB_MAKE) place-slice slice-views

# ---------------------------------------------------------------------------
# Equivalence of the placed slice
# ---------------------------------------------------------------------------
# The netlist is written after detailed placement, with the scan chains
# stitched, and compared with the RTL through the synthesis stages.
ci-step-equivalence:
	@mkdir -p $(CI_DIR)
	$(SLICE_FLOW) $(SLICE_FLOORPLAN_DONE) $(SLICE_GLOBAL_DONE) $(SLICE_PLACE_DONE) run \
	  RUN_SCRIPT=$(ROOT)/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=3_write_netlist \
	  PLACED_NETLIST=$(CI_DIR)/orthosie_slice_placed.v > $(CI_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(CI_DIR)/write_netlist.log; exit 1; }
	$(call prove_scan_netlist,$(CI_DIR)/equivalence,orthosie_slice,$(CI_DIR)/orthosie_slice_placed.v,$(SYNTH_SLICE_DIR)/stages,$(CI_CORES),$(RTL_FILES))

# ---------------------------------------------------------------------------
# Early sign-off and floorplan rules
# ---------------------------------------------------------------------------
ci-step-slice-early:
	$(call signoff_verdict,signoff/slice.toml,$(BUILD)/signoff/ci_slice_early,--early $(PLACED_DEF))

ci-step-floorplan:
	python3 $(ROOT)/scripts/check_floorplan.py --def $(PLACED_DEF) --config $(SLICE_CONFIG)

ci-step-synth-top:
	$(CI_SUB_MAKE) synth-top

ci-step-top-early:
	$(call signoff_verdict,signoff/orthosie.toml,$(BUILD)/signoff/ci_orthosie_early,--early $(TOP_NETLIST))

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------
ci-step-signoff-slice:
	$(call signoff_verdict,signoff/slice.toml,$(BUILD)/signoff/ci_slice,--only $(CI_SLICE_CHECKS))

ci-step-signoff-top:
	$(call signoff_verdict,signoff/orthosie.toml,$(BUILD)/signoff/ci_orthosie,--only $(CI_TOP_CHECKS))

ci-step-one-lane:
	$(CI_SUB_MAKE) bench-one-lane

ci-step-checks:
	$(CI_SUB_MAKE) check-project

# ---------------------------------------------------------------------------
# Release 1.2 on the patched copy
# ---------------------------------------------------------------------------
ci-step-alarm-copy:
	$(CI_SUB_MAKE) alarm-copy

ci-step-signoff-alarm:
	$(call signoff_verdict,signoff/orthosie_alarm.toml,$(BUILD)/signoff/ci_alarm,--only $(CI_ALARM_CHECKS))
