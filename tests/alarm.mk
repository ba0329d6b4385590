# ===========================================================================
# alarm.mk : patched copy and testbench runs of the alarm change
# ===========================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../tools/alarm_bench.mk

FLOW_HOME ?= /opt/orfs/flow

# BUILD may be set only after this file is read, hence the fallback.
ALARM_COPY_DIR     := $(or $(BUILD),$(ROOT)/build)/alarm
ALARM_COPY         := $(ALARM_COPY_DIR)/src
ALARM_COPY_DONE    := $(ALARM_COPY)/.copied
ALARM_COPY_STAMP   := $(ALARM_COPY_DIR)/stamps/alarm-copy
ALARM_COPY_PATCHES := $(addprefix $(ROOT)/eco/alarm/,rtl.patch model.patch vectors.patch bench.patch)
ALARM_COPY_SCRIPTS := $(addprefix $(ROOT)/scripts/,check_sram_enables.py check_four_state.py \
                      check_idle_gates.py check_gate_rules.py)
ALARM_COPY_INPUTS   = $(addprefix $(ROOT)/,$(shell cd $(ROOT) && find rtl tb model tests -type f \
                      ! -path '*/__pycache__/*' | LC_ALL=C sort))

ALARM_BENCH_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ALARM_BENCH_HEX    := meta stim cube cln repl msk chirps
ALARM_BENCH_RUNS   := workload short_range idle gaps config priming floor backpressure \
                      reset_core reset_cube reset_both wake \
                      alarm_last_beat alarm_staging alarm_limits alarm_overrun alarm_reset

.PHONY: alarm-copy alarm-bench alarm-bench-build alarm-bench-four-state alarm-one-lane \
        alarm-one-lane-build

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

# ALARM_FAULT names a patch of eco/alarm/faults, which goes onto the copy
# last. Its paths start at the project root, and patch takes them from
# inside the copy because it refuses the link that build/ may be.
ALARM_FAULT ?=

$(ALARM_COPY_STAMP): FORCE
	$(call refresh_stamp,$@,$(ALARM_COPY_INPUTS) $(ALARM_COPY_SCRIPTS) $(ALARM_COPY_PATCHES) \
	  $(addprefix $(ROOT)/,$(ALARM_FAULT)),$(ALARM_FAULT))

# Every vector file of the copy is written by the copy's patched generators,
# the existing cases included, so that their status words follow the patched
# model. A hunk that does not apply without fuzz stops the copy.
$(ALARM_COPY_DONE): $(ALARM_COPY_STAMP)
	rm -rf $(ALARM_COPY).new
	mkdir -p $(ALARM_COPY).new/scripts
	cd $(ROOT) && cp -r rtl tb model tests $(ALARM_COPY).new/
	cp $(ALARM_COPY_SCRIPTS) $(ALARM_COPY).new/scripts/
	for patch_file in $(ALARM_COPY_PATCHES); do \
	  echo "applying $$(basename $$patch_file)"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ALARM_COPY).new \
	    < $$patch_file || { echo "alarm-copy: $$patch_file does not apply"; exit 1; }; \
	done
	$(if $(ALARM_FAULT),patch -p4 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ALARM_COPY).new \
	  < $(ROOT)/$(ALARM_FAULT))
	rm -rf $(ALARM_COPY).new/tests/cases
	cd $(ALARM_COPY).new && python3 model/gen_vectors.py --out tests/cases
	cd $(ALARM_COPY).new && python3 model/gen_one_lane.py --out tests/cases/one_lane
	rm -rf $(ALARM_COPY)
	mv $(ALARM_COPY).new $(ALARM_COPY)
	touch $@

alarm-copy: $(ALARM_COPY_DONE)

# ---------------------------------------------------------------------------
# Runs in Verilator
# ---------------------------------------------------------------------------

ALARM_BENCH_DIR := $(ALARM_COPY_DIR)/verilator

alarm-bench-build: $(ALARM_BENCH_DIR)/orthosie_tb

# The copy's own sources are listed too, so that a fault put into the copy
# rebuilds the testbench.
ALARM_COPY_SOURCES := $(wildcard $(ALARM_COPY)/rtl/*.v $(ALARM_COPY)/tb/*.sv)

$(ALARM_BENCH_DIR)/orthosie_tb: $(ALARM_COPY_DONE) $(ALARM_COPY_SOURCES)
	@mkdir -p $(@D)
	cd $(ALARM_COPY) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 3 --Mdir $(@D) \
	  --top-module orthosie_tb -f tb/orthosie_tb.f -v $(ALARM_BENCH_CELLS) -o orthosie_tb \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

alarm-bench: alarm-bench-build
	@status=0; \
	for run in $(ALARM_BENCH_RUNS); do \
	  log=$(ALARM_BENCH_DIR)/$$run.log; \
	  rc=0; \
	  (cd $(ALARM_COPY) && $(ALARM_BENCH_DIR)/orthosie_tb +test=$$run +period_ns=1) > $$log 2>&1 || rc=$$?; \
	  alarms=$$(sed -n 's/^alarm bits \([0-9]*\) set.*/\1/p' $$log); \
	  if [ $$rc -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
	    echo "$$run: pass ($${alarms:-no} alarms)"; \
	  else \
	    echo "$$run: FAIL (exit $$rc, see $$log)"; \
	    grep -m 5 '^MISMATCH' $$log | sed 's/^/  /' || true; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Runs in four states and the project checks
# ---------------------------------------------------------------------------

# Each run carries the macro and gate monitors, so its log serves the bench
# verdict and the SRAM enable and gate checks alike. The unknown-value
# monitor runs over both reset cases.
ALARM_FOUR_STATE_DIR      := $(ALARM_COPY_DIR)/four_state
ALARM_FOUR_STATE_MONITORS := tests/sram_monitor.sv tests/gate_monitor.sv
ALARM_FOUR_STATE_XSTATE   := reset_both alarm_reset

alarm-bench-four-state: $(ALARM_COPY_DONE)
	@mkdir -p $(ALARM_FOUR_STATE_DIR)/runs $(ALARM_FOUR_STATE_DIR)/xstate
	@status=0; \
	for run in $(ALARM_BENCH_RUNS); do \
	  log=$(ALARM_FOUR_STATE_DIR)/runs/$$run.log; \
	  rc=0; \
	  ($(call alarm_simulate,$(ALARM_COPY),sram_monitor,$(ALARM_FOUR_STATE_MONITORS),$$run,$$log,$(ALARM_FOUR_STATE_DIR)/cache)) \
	    || rc=$$?; \
	  if [ $$rc -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
	    echo "$$run: pass"; \
	  else \
	    echo "$$run: FAIL (exit $$rc, see $$log)"; \
	    grep -m 5 '^MISMATCH' $$log | sed 's/^/  /' || true; \
	    status=1; \
	  fi; \
	done; \
	logs="$(foreach run,$(ALARM_BENCH_RUNS),$(ALARM_FOUR_STATE_DIR)/runs/$(run).log)"; \
	cd $(ALARM_COPY); \
	python3 scripts/check_sram_enables.py $$logs > $(ALARM_FOUR_STATE_DIR)/sram_enables.txt || status=1; \
	tail -1 $(ALARM_FOUR_STATE_DIR)/sram_enables.txt; \
	python3 scripts/check_gate_rules.py $$logs || status=1; \
	python3 scripts/check_idle_gates.py $(ALARM_FOUR_STATE_DIR)/runs/idle.log || status=1; \
	for run in $(ALARM_FOUR_STATE_XSTATE); do \
	  log=$(ALARM_FOUR_STATE_DIR)/xstate/$$run.log; \
	  ($(call alarm_simulate,$(ALARM_COPY),xstate_monitor,tests/xstate_monitor.sv,$$run,$$log,$(ALARM_FOUR_STATE_DIR)/cache)) \
	    || true; \
	  echo "four states, $$run:"; \
	  python3 scripts/check_four_state.py $$log || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# One-lane build
# ---------------------------------------------------------------------------

# The copy's slice gets its LANES default set to 1, as tests/one_lane.mk
# does for the frozen RTL, and both edits must hit exactly once.
ALARM_ONE_LANE_DIR := $(ALARM_COPY_DIR)/one_lane

$(ALARM_ONE_LANE_DIR)/rtl/orthosie_slice.v: $(ALARM_COPY_DONE)
	@mkdir -p $(@D)
	sed 's/^\(\s*parameter\s\+LANES\s*=\s*\)2\b/\11/' $(ALARM_COPY)/rtl/orthosie_slice.v > $@.new
	@test "$$(grep -c '^\s*parameter\s\+LANES\s*=\s*1\b' $@.new)" = 1 \
	  || { echo "alarm-one-lane: no LANES = 2 default found in the copy's slice"; rm -f $@.new; exit 1; }
	mv $@.new $@

$(ALARM_ONE_LANE_DIR)/orthosie_tb.f: $(ALARM_COPY_DONE) $(ALARM_ONE_LANE_DIR)/rtl/orthosie_slice.v
	sed 's|^rtl/orthosie_slice\.v\s*$$|$(ALARM_ONE_LANE_DIR)/rtl/orthosie_slice.v|' $(ALARM_COPY)/tb/orthosie_tb.f > $@.new
	@test "$$(grep -c '^$(ALARM_ONE_LANE_DIR)/rtl/orthosie_slice\.v$$' $@.new)" = 1 \
	  || { echo "alarm-one-lane: rtl/orthosie_slice.v not listed once in the copy's file list"; \
	       rm -f $@.new; exit 1; }
	mv $@.new $@

alarm-one-lane-build: $(ALARM_ONE_LANE_DIR)/verilator/orthosie_tb

$(ALARM_ONE_LANE_DIR)/verilator/orthosie_tb: $(ALARM_ONE_LANE_DIR)/orthosie_tb.f $(ALARM_COPY_SOURCES)
	@mkdir -p $(@D)
	cd $(ALARM_COPY) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 3 --Mdir $(@D) \
	  --top-module orthosie_tb -f $(ALARM_ONE_LANE_DIR)/orthosie_tb.f -v $(ALARM_BENCH_CELLS) -o orthosie_tb \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

alarm-one-lane: alarm-one-lane-build
	@status=0; \
	cases=$(ALARM_COPY)/tests/cases/one_lane; \
	for run in $(ALARM_BENCH_RUNS); do \
	  log=$(ALARM_ONE_LANE_DIR)/$$run.log; \
	  missing=; \
	  for hex in $(ALARM_BENCH_HEX); do \
	    test -s $$cases/$$run/$$hex.hex || missing="$$missing $$hex.hex"; \
	  done; \
	  if [ -n "$$missing" ]; then \
	    echo "one_lane/$$run: FAIL (missing in $$cases/$$run:$$missing)"; status=1; \
	    continue; \
	  fi; \
	  rc=0; \
	  (cd $(ALARM_COPY) && $(ALARM_ONE_LANE_DIR)/verilator/orthosie_tb +cases=$$cases +test=$$run \
	    +period_ns=1) > $$log 2>&1 || rc=$$?; \
	  alarms=$$(sed -n 's/^alarm bits \([0-9]*\) set.*/\1/p' $$log); \
	  if [ $$rc -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
	    echo "one_lane/$$run: pass ($${alarms:-no} alarms)"; \
	  else \
	    echo "one_lane/$$run: FAIL (exit $$rc, see $$log)"; \
	    grep -m 5 '^MISMATCH' $$log | sed 's/^/  /' || true; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
