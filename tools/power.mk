# ===========================================================================
# power.mk : simulator command lines of the power figures
# ===========================================================================
# The netlists run in four states from X, with the kit's cell models and no
# specify blocks. The script fills the fields in braces.

POWER_SIMULATOR := poppy
POWER_THREADS   ?= 3

POWER_SIMULATE = $(POWER_SIMULATOR) sim -f {files} -v {cells} --top orthosie_tb -nospecify \
  --timescale 1ns/1ps --threads $(POWER_THREADS) --cache {cache} +test={run} +period_ns=1

# Activity from the start of the window in ps, and a stop at its end
POWER_ACTIVITY = tests/power_window.sv --top power_window +power_end_ns={end_ns} \
  --activity {saif} --activity-scope orthosie_tb.dut --activity-from {start_ps}
