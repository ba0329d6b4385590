# ===========================================================================
# slice_input_place.tcl : per-slice input registers under their slice
# ===========================================================================

# The wake and start registers of each slice are its own, but the placer
# left them by the input logic in the middle of the strip, up to 270 um
# from their slice. The slice needs in_sof about 540 ps before the edge,
# so each such flop and the inverter behind it are moved under the slice
# pin that they feed. Their D side has the whole cycle to cross the strip.
# in_valid and in_end come from shared logic and are left to the repair.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set moved 0
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set slice [$block findInst $name]
  set row_y [[$slice getBBox] yMin]
  foreach pin_name {in_wake in_sof} {
    set iterm [$slice findITerm $pin_name]
    set pin_x [lindex [$iterm getAvgXY] 1]

    # back through single-load inverters and buffers to the flop
    set cells {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set cell [driver_of $net]
      if {$cell eq "NULL" || [load_count $net] != 1} {
        set cells {}
        break
      }
      lappend cells $cell
      if {[[$cell getMaster] isSequential]} {
        break
      }
      set input [$cell findITerm A]
      if {$input eq "NULL"} {
        set cells {}
        break
      }
      set net [$input getNet]
    }
    if {![llength $cells] || ![[[lindex $cells end] getMaster] isSequential]} {
      utl::warn FLW 840 "$name/$pin_name is not driven by a register of its own"
      continue
    }

    foreach cell $cells {
      $cell setLocation [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] [expr {$row_y - round(4.0 * $dbu)}]
      $cell setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "slice inputs: $moved cells moved under their slice pins"
