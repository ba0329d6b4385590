# ===========================================================================
# alarm_bench.mk : simulator command lines of the alarm copy
# ===========================================================================
# The simulator runs in four states inside the patched copy, whose file list
# names its sources relative to that folder. It exits 1 when the testbench
# fails, and the callers judge the exit code and the log together.

ALARM_SIMULATOR := poppy
ALARM_THREADS   ?= 3

# $(call alarm_simulate,SOURCE_DIR,TOPS,EXTRA_FILES,RUN,LOG,CACHE_DIR)
alarm_simulate = cd $(1) && $(ALARM_SIMULATOR) sim -f tb/orthosie_tb.f $(3) -v $(ALARM_BENCH_CELLS) \
  --top orthosie_tb $(foreach top,$(2),--top $(top)) --threads $(ALARM_THREADS) \
  --cache $(6) +test=$(4) > $(5) 2>&1
