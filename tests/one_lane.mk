# ===========================================================================
# one_lane.mk : half-rate testbench runs of the one-lane build
# ===========================================================================

FLOW_HOME ?= /opt/orfs/flow

# BUILD may be set only after this file is read, hence the fallback.
ONE_LANE_DIR   := $(or $(BUILD),$(ROOT)/build)/one_lane
ONE_LANE_CASES ?= $(ROOT)/tests/cases/one_lane
ONE_LANE_RUNS  := workload short_range idle gaps config priming floor backpressure \
                  reset_core reset_cube reset_both wake
ONE_LANE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ONE_LANE_FILES := $(addprefix $(ROOT)/,$(shell grep -v '^\s*\(//\|$$\)' $(ROOT)/tb/orthosie_tb.f))
ONE_LANE_HEX   := meta stim cube cln repl msk chirps

.PHONY: vectors-one-lane bench-one-lane-build bench-one-lane

# ---------------------------------------------------------------------------
# Vectors
# ---------------------------------------------------------------------------

vectors-one-lane:
	python3 $(ROOT)/model/gen_one_lane.py --out $(ROOT)/tests/cases/one_lane

# ---------------------------------------------------------------------------
# One-lane sources
# ---------------------------------------------------------------------------

# The RTL is left as it is. The slice is copied with its LANES default set
# to 1, because the top instantiates it without a parameter and Verilator
# takes -G only on the top module. Both edits must hit exactly once, or the
# build would quietly test two lanes.
$(ONE_LANE_DIR)/rtl/orthosie_slice.v: $(ROOT)/rtl/orthosie_slice.v
	@mkdir -p $(@D)
	sed 's/^\(\s*parameter\s\+LANES\s*=\s*\)2\b/\11/' $< > $@.new
	@test "$$(grep -c '^\s*parameter\s\+LANES\s*=\s*1\b' $@.new)" = 1 \
	  || { echo "bench-one-lane: no LANES = 2 default found in $<"; rm -f $@.new; exit 1; }
	mv $@.new $@

$(ONE_LANE_DIR)/orthosie_tb.f: $(ROOT)/tb/orthosie_tb.f $(ONE_LANE_DIR)/rtl/orthosie_slice.v
	sed 's|^rtl/orthosie_slice\.v\s*$$|$(ONE_LANE_DIR)/rtl/orthosie_slice.v|' $< > $@.new
	@test "$$(grep -c '^$(ONE_LANE_DIR)/rtl/orthosie_slice\.v$$' $@.new)" = 1 \
	  || { echo "bench-one-lane: rtl/orthosie_slice.v not listed once in $<"; rm -f $@.new; exit 1; }
	mv $@.new $@

# ---------------------------------------------------------------------------
# Build and runs
# ---------------------------------------------------------------------------

bench-one-lane-build: $(ONE_LANE_DIR)/verilator/orthosie_tb

$(ONE_LANE_DIR)/verilator/orthosie_tb: $(ONE_LANE_FILES) $(ONE_LANE_DIR)/orthosie_tb.f \
  $(ONE_LANE_DIR)/rtl/orthosie_slice.v
	@mkdir -p $(@D)
	cd $(ROOT) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 3 --Mdir $(@D) \
	  --top-module orthosie_tb -f $(ONE_LANE_DIR)/orthosie_tb.f -v $(ONE_LANE_CELLS) \
	  -o orthosie_tb > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# A run passes only with every vector file present, a clean exit and the
# testbench's own PASS line. The testbench prints its own LANES constant,
# which is not the one built here, so that figure is left out.
bench-one-lane: bench-one-lane-build
	@status=0; \
	for run in $(ONE_LANE_RUNS); do \
	  log=$(ONE_LANE_DIR)/$$run.log; \
	  missing=; \
	  for hex in $(ONE_LANE_HEX); do \
	    test -s $(ONE_LANE_CASES)/$$run/$$hex.hex || missing="$$missing $$hex.hex"; \
	  done; \
	  if [ -n "$$missing" ]; then \
	    echo "one_lane/$$run: FAIL (missing in $(ONE_LANE_CASES)/$$run:$$missing)"; status=1; \
	    continue; \
	  fi; \
	  start=$$(date +%s); \
	  rc=0; \
	  (cd $(ROOT) && $(ONE_LANE_DIR)/verilator/orthosie_tb +cases=$(ONE_LANE_CASES) \
	    +test=$$run +period_ns=1) > $$log 2>&1 || rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  figures=$$(sed -n -e 's/^cleaned beats \([0-9]*\) of.*/\1 beats,/p' \
	    -e 's/^FIGURE chirp_cycles \(.*\)/chirp \1 cycles,/p' \
	    -e 's/^FIGURE latency_cycles \(.*\)/latency \1 cycles,/p' $$log | tr '\n' ' '); \
	  if [ $$rc -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
	    echo "one_lane/$$run: pass ($${figures}$${seconds} s)"; \
	  else \
	    echo "one_lane/$$run: FAIL (exit $$rc, see $$log)"; \
	    grep -m 5 -e '^MISMATCH' -e 'mismatches' -e '%Error' -e '%Warning' $$log | sed 's/^/  /' || true; \
	    status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "BENCH-ONE-LANE PASS"; else echo "BENCH-ONE-LANE FAIL"; fi; \
	exit $$status
