# ===========================================================================
# cts_pre.tcl : memory clock pins off the tree, clock wire values
# ===========================================================================

# The trunks across the strip run on M5, whose resistance is well below
# the platform's default clock estimate.
set_wire_rc -clock -layer M5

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
