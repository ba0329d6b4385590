# ===========================================================================
# resize_post.tcl : setup repair on the placed top level
# ===========================================================================

# The stock flow repairs setup only after the clock tree. At the top the
# paths into the slices start with about 450 ps of the slices' own input
# setup, so their drivers are sized and buffered here, before legalization.
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# scan_en tree held
# ---------------------------------------------------------------------------
# Setup repair rebuilds a buffered net as one tree, and on scan_en it
# merged the spine, the pass-through trunks and the strip into 900 ps of
# chains. The whole tree is held while it runs and let go after, so that
# hold repair can still reach the SE pins.
set held_nets {}
set held_insts {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend held_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lappend held_insts $inst
    lappend pending [[$inst findITerm Y] getNet]
  }
}

# ---------------------------------------------------------------------------
# Pass-through rows held
# ---------------------------------------------------------------------------
# Each bit already runs straight along its row from pin to pin. A repair
# buffer would be legalized out of the row and add a detour.
foreach group {u_cube_stage0_group u_cube_relay_group u_cube_stage1_group} {
  foreach inst [[$block findGroup $group] getInsts] {
    lappend held_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        lappend held_nets $net
      }
    }
  }
}
set held_nets [lsort -unique $held_nets]
set held_insts [lsort -unique $held_insts]
foreach object [concat $held_nets $held_insts] {
  $object setDoNotTouch 1
}
puts "held: [llength $held_nets] nets and [llength $held_insts] cells"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
# Buffer removal would take out the repeaters that the design repair has
# just put on the long wires across the strip.
repair_timing_helper -setup -skip_buffer_removal

foreach object [concat $held_nets $held_insts] {
  $object setDoNotTouch 0
}
