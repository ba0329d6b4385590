# ===========================================================================
# flat.mk : timer command of the flat timing check
# ===========================================================================
# The router's timer reads both levels' netlists and parasitics in one
# session, which takes well under a minute for the whole block.

FLAT_THREADS ?= 2

# $(call flat_time,LOG): runs scripts/flat_timing.tcl with the FLAT_*
# variables of the environment
flat_time = $(ROUTER_EXE) -threads $(FLAT_THREADS) -exit $(ROOT)/scripts/flat_timing.tcl > $(1) 2>&1

# $(call hold_class_session,LOG): runs scripts/hold_classes.tcl with the
# HOLD_* variables of the environment
hold_class_session = $(ROUTER_EXE) -threads $(FLAT_THREADS) -exit -no_splash $(ROOT)/scripts/hold_classes.tcl > $(1) 2>&1
