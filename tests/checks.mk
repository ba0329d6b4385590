# ===========================================================================
# checks.mk : SRAM enable, four-state and clock gate checks
# ===========================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../tools/checks.mk

FLOW_HOME   ?= /opt/orfs/flow
CHECK_DIR   := build/checks
CHECK_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CHECK_RUNS  := workload short_range idle gaps config priming floor backpressure \
               reset_core reset_cube reset_both wake
CHECK_LOGS  := $(foreach run,$(CHECK_RUNS),$(CHECK_DIR)/runs/$(run).log)

MONITOR_FILES := tests/sram_monitor.sv tests/gate_monitor.sv

.PHONY: check-project check-sram-enables check-four-state check-idle-gates check-gate-rules \
        checks-force

# ---------------------------------------------------------------------------
# Runs with the macro and gate monitors
# ---------------------------------------------------------------------------

# A log is simulated afresh in every call of make
$(CHECK_DIR)/runs/%.log: checks-force
	@mkdir -p $(@D)
	$(call simulate_check,sram_monitor,$(MONITOR_FILES),$*,$@)

checks-force:

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check-sram-enables: $(CHECK_LOGS)
	python3 scripts/check_sram_enables.py $(CHECK_LOGS)

check-idle-gates: $(CHECK_DIR)/runs/idle.log
	python3 scripts/check_idle_gates.py $<

check-gate-rules: $(CHECK_LOGS)
	python3 scripts/check_gate_rules.py $(CHECK_LOGS)

check-four-state:
	@mkdir -p $(CHECK_DIR)
	$(call simulate_check,xstate_monitor,tests/xstate_monitor.sv,reset_both,$(CHECK_DIR)/four_state.log)
	python3 scripts/check_four_state.py $(CHECK_DIR)/four_state.log

# Every check runs, and the target fails when any of them failed
check-project:
	@status=0; \
	for check in check-sram-enables check-four-state check-idle-gates check-gate-rules; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status
