# ===========================================================================
# hold_delay_cells.tcl : the kit's delay cells, for hold repair alone
# ===========================================================================
# The platform bars every cell named *xp*, and with them the kit's hold
# delay cells HB1xp67 to HB4xp67. At FF and light load a BUFx2 gives about
# 15 ps and HB4xp67 about 36 ps, for 1.4 times its area, so a path that
# needs 70 ps of padding takes two delay cells in place of five buffers.
# HOLD_DELAY_CELLS names the cells that hold repair may take; they are
# barred again before any other repair, since they are slow drivers.
proc hold_delay_cells {} {
  if {![info exists ::env(HOLD_DELAY_CELLS)] || [string trim $::env(HOLD_DELAY_CELLS)] eq ""} {
    return {}
  }
  set cells {}
  foreach name $::env(HOLD_DELAY_CELLS) {
    set found [get_lib_cells -quiet */$name]
    if {![llength $found]} {
      utl::error FLW 940 "hold delay cell $name is in no library read"
    }
    lappend cells {*}$found
  }
  return $cells
}

proc hold_delay_cells_free {} {
  set cells [hold_delay_cells]
  if {[llength $cells]} {
    unset_dont_use $cells
    utl::info FLW 941 "hold repair may take [llength $cells] delay cells: $::env(HOLD_DELAY_CELLS)"
  }
}

proc hold_delay_cells_bar {} {
  set cells [hold_delay_cells]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}
