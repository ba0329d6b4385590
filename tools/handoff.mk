# ===========================================================================
# handoff.mk : router command of the hand-off views
# ===========================================================================

HANDOFF_THREADS ?= 2

# $(call handoff_session,SCRIPT,LOG): one router session that reads its
# files from the HANDOFF_* or ABSTRACT_* variables of the environment
handoff_session = $(ROUTER_EXE) -threads $(HANDOFF_THREADS) -exit $(1) > $(2) 2>&1
