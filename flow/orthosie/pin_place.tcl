# ===========================================================================
# pin_place.tcl : port edges and groups by query on the slices
# ===========================================================================

set block [ord::get_db_block]

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "${name}\[$i\]"
  }
  return $names
}

set row_box [[$block findInst u_slice0] getBBox]
set row_y0  [um [$row_box yMin]]
set row_y1  [um [$row_box yMax]]
set core    [$block getCoreArea]

# ---------------------------------------------------------------------------
# South edge
# ---------------------------------------------------------------------------

# Beat bits [127:0] feed u_slice0 (even) and u_slice2 (odd), which stand
# side by side in the west half, and bits [255:128] feed u_slice1 and
# u_slice3 in the east half. Each beat channel keeps its input and output
# bits together under one half of a slice.
set channel 0
foreach slice {u_slice0 u_slice2 u_slice1 u_slice3} {
  set box [[$block findInst $slice] getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set half [expr {($x1 - $x0) / 2.0}]
  foreach side {0 1} {
    set low  [expr {32 * $channel}]
    set high [expr {$low + 31}]
    set pins [concat [bits fft_data $low $high] [bits cln_data $low $high] [list "cln_repl\[$channel\]"]]
    set begin [expr {$x0 + $side * $half + 4.0}]
    set end   [expr {$x0 + ($side + 1) * $half - 4.0}]
    set_io_pin_constraint -pin_names $pins -region [format "bottom:%.3f-%.3f" $begin $end] -group -order
    incr channel
  }

  # a slice's own scan chains pass straight through the top
  regexp {u_slice(\d)} $slice -> index
  set low  [expr {4 * $index}]
  set high [expr {$low + 3}]
  set pins [concat [bits scan_in $low $high] [bits scan_out $low $high]]
  set_io_pin_constraint -pin_names $pins -region [format "bottom:%.3f-%.3f" [expr {$x0 + 0.5}] [expr {$x0 + 3.5}]]
}

# control, clock, reset and the top's own chains around the middle channel
set middle [expr {([um [[[$block findInst u_slice2] getBBox] xMax]] + [um [[[$block findInst u_slice1] getBBox] xMin]]) / 2.0}]
set pins [concat {fft_valid fft_cfg fft_sof cln_valid cln_sof core_clk core_rst_n scan_en} \
  [bits scan_in 16 19] [bits scan_out 16 19]]
set_io_pin_constraint -pin_names $pins -region [format "bottom:%.3f-%.3f" [expr {$middle - 10.0}] [expr {$middle + 10.0}]]

# ---------------------------------------------------------------------------
# West and east edges
# ---------------------------------------------------------------------------

# The pass-through enters and leaves at the height of the slice row, on M6
# over the slices. Bit k of each bus stands at the height of row k of the
# channels, counted from a common base, so that every bit runs straight
# from pin to stage to pin. The chosen M6 track is the nearest one to the
# row's centre that no supply strap covers.
set row_h   0.27
set pitch   0.064
set offset  0.016
set bits    513
set rows    [expr {int(round(($row_y1 - $row_y0) / $row_h))}]
set base    [expr {($rows - $bits) / 2}]

set blocked {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} {
        lappend blocked [list [expr {[um [$wire yMin]] - 0.088}] [expr {[um [$wire yMax]] + 0.088}]]
      }
    }
  }
}

proc free_track {y pitch offset blocked} {
  set track [expr {round(($y - $offset) / $pitch)}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4} {
    set candidate [expr {$offset + ($track + $step) * $pitch}]
    set clear 1
    foreach span $blocked {
      if {$candidate > [lindex $span 0] && $candidate < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $candidate
    }
  }
  return [expr {$offset + $track * $pitch}]
}

set die_x1 [um [[$block getDieArea] xMax]]
for {set bit 0} {$bit < $bits} {incr bit} {
  set y [expr {$row_y0 + ($base + $bit + 0.5) * $row_h}]
  set y [free_track $y $pitch $offset $blocked]
  if {$bit == 0} {
    set west cube_in_valid
    set east cube_out_valid
  } else {
    set west "cube_in_data\[[expr {$bit - 1}]\]"
    set east "cube_out_data\[[expr {$bit - 1}]\]"
  }
  place_pin -pin_name $west -layer M6 -location [list 0.1 $y] -force_to_die_boundary
  place_pin -pin_name $east -layer M6 -location [list [expr {$die_x1 - 0.1}] $y] -force_to_die_boundary
}

set low_span [format "%.3f-%.3f" [expr {$row_y0 + 1.0}] [expr {$row_y0 + $base * $row_h - 1.0}]]
set_io_pin_constraint -pin_names {cube_clk cube_rst_n} -region "left:$low_span"

set pins [concat {msk_valid msk_ready msk_last} [bits msk_data 0 63]]
set strip_span [format "%.3f-%.3f" [expr {[um [$core yMin]] + 1.0}] [expr {$row_y0 - 1.0}]]
set_io_pin_constraint -pin_names $pins -region "right:$strip_span"
