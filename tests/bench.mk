# ===========================================================================
# bench.mk : vectors, testbench build and runs in Verilator
# ===========================================================================

BENCH_RUNS  := workload short_range idle gaps config priming floor backpressure \
               reset_core reset_cube reset_both wake
BENCH_DIR   := build/bench/verilator
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES := $(shell grep -v '^\s*\(//\|$$\)' tb/orthosie_tb.f)

.PHONY: vectors bench bench-build

# ---------------------------------------------------------------------------
# Vectors
# ---------------------------------------------------------------------------

vectors:
	python3 model/gen_vectors.py

# ---------------------------------------------------------------------------
# Build and runs
# ---------------------------------------------------------------------------

bench-build: $(BENCH_DIR)/orthosie_tb

# The clock-gate cell of the RTL comes from the cell library of the PDK.
$(BENCH_DIR)/orthosie_tb: $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 --Mdir $(BENCH_DIR) \
	  --top-module orthosie_tb -f tb/orthosie_tb.f -v $(BENCH_CELLS) -o orthosie_tb

bench: bench-build
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  $(BENCH_DIR)/orthosie_tb +test=$$run +period_ns=1 > $(BENCH_DIR)/$$run.log 2>&1; \
	  if grep -q '^BENCH PASS' $(BENCH_DIR)/$$run.log; then \
	    echo "$$run: pass"; \
	  else \
	    echo "$$run: FAIL (see $(BENCH_DIR)/$$run.log)"; status=1; \
	  fi; \
	done; \
	exit $$status
