# ===========================================================================
# cts_pre.tcl : macro clock pins off the tree or scripted levels, clock wire values
# ===========================================================================

# Clock wires are expected on M5, whose resistance is well below the
# platform's default clock estimate. Where the flow's wire values foretell
# extraction (ESTIMATE_BY_EXTRACTION_RULES, config.mk), they are kept,
# since a value set here would end the forecast.
if {![info exists ::env(ESTIMATE_BY_EXTRACTION_RULES)] || $::env(ESTIMATE_BY_EXTRACTION_RULES) != 1} {
  set_wire_rc -clock -layer M5
}

# ---------------------------------------------------------------------------
# Scripted levels
# ---------------------------------------------------------------------------
# With SLICE_CLOCK_STRUCTURE scripted, the levels above the group gates,
# the ungated registers' branch, the macros' branch and the leaves are
# built by rule before the tree builder runs, which then keeps them
# (clock_structure.tcl). Otherwise the tree builder builds the tree, and
# the macros are taken off it first.
if {$::env(SLICE_CLOCK_STRUCTURE) eq "scripted"} {
  source $::env(SLICE_FLOW_DIR)/clock_structure.tcl
} else {
  # ---------------------------------------------------------------------------
  # Macro clock pins
  # ---------------------------------------------------------------------------
  # The tree builder would put the macros on a macro tree of their own and
  # balance it against the flops. They are taken off here and hung on the
  # register tree after it is built (cts_post.tcl).
  set ::macro_clock_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} { continue }
    dict set ::macro_clock_nets [$inst getName] [$net getName]
    $clock_pin disconnect
  }
  utl::info FLW 901 "[dict size $::macro_clock_nets] macro clock pins taken off the tree"
}
