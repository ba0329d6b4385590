# ===========================================================================
# tools.mk : commands of the synthesis and layout tools
# ===========================================================================
# The Makefile names only the variables and functions below, so a change of
# tool stays inside this folder.

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
SYNTHESIS_EXE := gatesyn

# $(call synthesize,LEVEL,OUT_DIR,RTL_FILES)
synthesize = NUM_CORES=$(NUM_CORES) $(SYNTHESIS_EXE) $(TOOLS_DIR)/synth.tcl $(1) $(2) $(3)

# $(call synthesis_summary,LOG): cell count, estimated slack and self-check
synthesis_summary = grep -E "FLOW-040|PROOF-001" $(1)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# The router takes OpenROAD's commands and the flow's scripts unchanged.
ROUTER_EXE := /usr/local/bin/laypnr

# Variables for a run of the OpenROAD flow scripts. rc_rules.tcl reads the
# platform's wire values and, for a level that asks for it, has the
# estimates foretell extraction.
ROUTER_FLOW_VARS := OPENROAD_EXE=$(ROUTER_EXE) LAYER_PARASITICS_FILE=$(TOOLS_DIR)/rc_rules.tcl \
  TREE_BUILDER_KEEP_ARGS=-keep_tree

# A level whose clock levels are all built by script runs the flow's tree
# step with TREE_BUILDER_KEEP_ARGS as its tree builder arguments: laypnr's
# clock_tree_synthesis then builds nothing, keeps the standing tree and
# makes the clocks propagated.
