# ===========================================================================
# scan.mk : scan shift, clock tree and SLVT share checks
# ===========================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../tools/scan.mk

SCAN_DIR           = $(BUILD)/scan
SCAN_SLICE_NETLIST = $(SLICE_RESULTS)/6_final.v
SCAN_SLICE_SPEF    = $(SLICE_RESULTS)/6_final.spef
SCAN_TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v
SCAN_TOP_SPEF     ?= $(TOP_RESULTS)/6_final.spef
SCAN_TOP_ROUTED    = $(and $(wildcard $(SCAN_TOP_NETLIST)),$(wildcard $(SCAN_TOP_SPEF)))

CLOCK_CORNERS := SS TT FF
CLOCK_MODES   := func shift

.PHONY: check-scan-shift check-clocks check-vt

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
# The top is shifted with its four slices once it is routed, and placed
# before that, when its result is marked as such. SCAN_BREAK=N (slice) or
# SCAN_TOP_BREAK=N (top) shifts a copy with chain N crossed into chain N+1.
SCAN_TOP_SOURCE = $(if $(SCAN_TOP_ROUTED),--top-netlist $(SCAN_TOP_NETLIST) --label routed, \
  --top-def $(TOP_DEF) --slice-lef $(SLICE_LEF) --timer '$(SCAN_TIMER)' --label placed)

check-scan-shift:
	@status=0; \
	python3 $(ROOT)/scripts/check_scan_shift.py --out $(SCAN_DIR)/shift_slice \
	  --slice-netlist $(SCAN_SLICE_NETLIST) --label routed $(if $(SCAN_BREAK),--break $(SCAN_BREAK)) \
	  --simulate '$(SCAN_SIMULATE)' || status=1; \
	python3 $(ROOT)/scripts/check_scan_shift.py --out $(SCAN_DIR)/shift_top \
	  --slice-netlist $(SCAN_SLICE_NETLIST) $(SCAN_TOP_SOURCE) $(if $(SCAN_TOP_BREAK),--break $(SCAN_TOP_BREAK)) \
	  --simulate '$(SCAN_SIMULATE)' || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# $(call clock_level,NAME,DESIGN,VERILOG,SPEF_PAIRS,SDC_STEM): every corner
# and mode of one level, a log each
define clock_level
for corner in $(CLOCK_CORNERS); do \
  for mode in $(CLOCK_MODES); do \
    log=$(SCAN_DIR)/clocks/$(1)_$${corner}_$${mode}.log; \
    CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_TOP=$(2) CLOCK_VERILOG="$(3)" CLOCK_SPEF="$(4)" \
      CLOCK_SDC=$(ROOT)/constraints/$(5)_$$mode.sdc \
      $(SCAN_TIMER) $(ROOT)/scripts/report_clocks.tcl > $$log 2>&1 || status=1; \
    if grep -q '^CLOCKS ' $$log; then sed -n '/^==== /,$$p' $$log; else tail -5 $$log; status=1; fi; \
  done; \
done
endef

SCAN_SLICE_PATHS = $(foreach slice,0 1 2 3,u_slice$(slice) $(SCAN_SLICE_SPEF))

check-clocks:
	@mkdir -p $(SCAN_DIR)/clocks
	@status=0; \
	$(call clock_level,slice,orthosie_slice,$(SCAN_SLICE_NETLIST),- $(SCAN_SLICE_SPEF),slice); \
	$(if $(SCAN_TOP_ROUTED), \
	  $(call clock_level,top,orthosie,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),- $(SCAN_TOP_SPEF) $(SCAN_SLICE_PATHS),orthosie), \
	  echo "the top is not routed yet and has no clock figures"); \
	exit $$status

# ---------------------------------------------------------------------------
# Clock tree tables
# ---------------------------------------------------------------------------
# Where each level's insertion goes, segment by segment, at SS and FF
# (scripts/clock_tree_table.tcl). The tables go to build/scan/clock_tables.
CLOCK_TABLE_CORNERS := SS FF

define clock_table
for corner in $(CLOCK_TABLE_CORNERS); do \
  log=$(SCAN_DIR)/clock_tables/$(1)_$${corner}.log; \
  CLOCK_REGIONS="$(6)" CLOCK_CORNER=$$corner CLOCK_MODE=func CLOCK_TOP=$(2) CLOCK_VERILOG="$(3)" CLOCK_SPEF="$(4)" \
    CLOCK_SDC=$(ROOT)/constraints/$(5)_func.sdc \
    $(SCAN_TIMER) $(ROOT)/scripts/clock_tree_table.tcl > $$log 2>&1 || status=1; \
  if grep -q '^TREE TABLE DONE' $$log; then sed -n '/^==== /,$$p' $$log | grep -v '^  [a-z]'; else tail -5 $$log; status=1; fi; \
done
endef

.PHONY: clock-tables
clock-tables:
	@mkdir -p $(SCAN_DIR)/clock_tables
	@status=0; \
	$(call clock_table,slice,orthosie_slice,$(SCAN_SLICE_NETLIST),- $(SCAN_SLICE_SPEF),slice,); \
	$(if $(SCAN_TOP_ROUTED), \
	  $(call clock_table,top,orthosie,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),- $(SCAN_TOP_SPEF) $(SCAN_SLICE_PATHS),orthosie,u_slice0 u_slice1 u_slice2 u_slice3), \
	  echo "the top is not routed yet and has no clock tree table"; status=1); \
	exit $$status

# ---------------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------------
check-vt:
	python3 $(ROOT)/scripts/check_vt_share.py --slice $(SCAN_SLICE_NETLIST) \
	  --top $(if $(SCAN_TOP_ROUTED),$(SCAN_TOP_NETLIST),$(TOP_DEF))
