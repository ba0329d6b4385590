# ===========================================================================
# cts_pre.tcl : memory clock pins off the tree, clock wire values
# ===========================================================================

# The trunks across the strip run on M5, whose resistance is well below
# the platform's default clock estimate. Where the flow's wire values
# foretell extraction (ESTIMATE_BY_EXTRACTION_RULES, config.mk), they are
# kept, since a value set here would end the forecast.
if {![info exists ::env(ESTIMATE_BY_EXTRACTION_RULES)] || $::env(ESTIMATE_BY_EXTRACTION_RULES) != 1} {
  set_wire_rc -clock -layer M5
}

# ---------------------------------------------------------------------------
# Scripted levels
# ---------------------------------------------------------------------------
# With TOP_CLOCK_STRUCTURE scripted, the H, the strip's trees, the cube
# trunk and the channel spines are built by rule before the tree builder
# runs, which then keeps them (clock_structure.tcl). Otherwise the tree
# builder builds the trees, and the memories are taken off them first.
if {$::env(TOP_CLOCK_STRUCTURE) eq "scripted"} {
  source $::env(ORTHOSIE_ROOT)/flow/orthosie/clock_structure.tcl
} else {
  # ---------------------------------------------------------------------------
  # Memory clock pins
  # ---------------------------------------------------------------------------
  # The threshold and mask memories leave the tree here and are hung on the
  # register tree once it stands (cts_post.tcl). On a macro tree of their
  # own they would be balanced as sinks and end up clocked well before or
  # after the flops that feed them. The slices stay on the tree, which
  # balances their clock pins by the latency that their timing view states.
  set ::memory_clock_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "orthosie_slice"} {
      continue
    }
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    dict set ::memory_clock_nets [$inst getName] [$net getName]
    $clock_pin disconnect
  }
  utl::info FLW 910 "[dict size $::memory_clock_nets] memory clock pins taken off the tree"
}
