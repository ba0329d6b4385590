# ===========================================================================
# cts_pre.tcl : macro clock pins off the tree, clock wire values
# ===========================================================================

# Clock wires are expected on M5, whose resistance is well below the
# platform's default clock estimate.
set_wire_rc -clock -layer M5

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
