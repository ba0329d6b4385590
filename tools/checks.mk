# ===========================================================================
# checks.mk : simulator command lines of the project checks
# ===========================================================================
# The simulator runs in four states, so unknown values stay visible. It exits
# 1 when the testbench fails, and the check scripts judge the log instead.

CHECK_SIMULATOR := poppy
CHECK_THREADS   ?= 3

# $(call simulate_check,TOPS,EXTRA_FILES,RUN,LOG)
simulate_check = $(CHECK_SIMULATOR) sim -f tb/orthosie_tb.f $(2) -v $(CHECK_CELLS) \
  --top orthosie_tb $(foreach top,$(1),--top $(top)) --threads $(CHECK_THREADS) \
  --cache $(CHECK_DIR)/cache +test=$(3) > $(4) 2>&1 || true
