# ===========================================================================
# scan.mk : simulator and timer commands of the scan and clock checks
# ===========================================================================

SCAN_SIMULATOR := poppy
SCAN_THREADS   ?= 4

# The netlists run in four states from X, with the kit's cell models and no
# specify blocks. The script fills the fields in braces.
SCAN_SIMULATE = $(SCAN_SIMULATOR) sim -f {files} -v {cells} {defines} --top scan_shift_tb -nospecify \
  --timescale 1ns/1ps --threads $(SCAN_THREADS) --cache {cache} +cycles={cycles}

# Timer sessions: the clock report, one corner and mode each, and the
# netlist of a placed DEF
SCAN_TIMER = $(ROUTER_EXE) -exit -no_init -no_splash -threads $(SCAN_THREADS)
