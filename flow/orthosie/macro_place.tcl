# ===========================================================================
# macro_place.tcl : slices and top macros, placed by query
# ===========================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]

proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "placed %-10s %-16s at %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# ---------------------------------------------------------------------------
# Slice row
# ---------------------------------------------------------------------------

# West to east: u_slice0, u_slice2, u_slice1, u_slice3. Even-beat and
# odd-beat slices of one beat half stand side by side.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "orthosie_slice"} {
    lappend slices [$inst getName] $inst
  }
}
if {[dict size $slices] != 4} {
  utl::error FLW 1 "expected four orthosie_slice instances, found [dict size $slices]"
}

set slice_master [[dict get $slices u_slice0] getMaster]
set slice_w [expr {[$slice_master getWidth] / double($dbu)}]
set slice_h [expr {[$slice_master getHeight] / double($dbu)}]

# A slice pitch on multiples of 0.432 um keeps each slice on the site grid
# (0.054) and its south pins on the M5 tracks (0.048).
set grid_step 0.432
set pitch [snap [expr {($core_w - $slice_w) / 3.0}] $grid_step]
set channel [expr {$pitch - $slice_w}]
if {$channel > $::env(SLICE_CHANNEL_MAX)} {
  utl::error FLW 2 [format "slice channel %.3f um is over %.1f um" $channel $::env(SLICE_CHANNEL_MAX)]
}
set row_y [expr {$core_y + $core_h - $slice_h}]

set position 0
foreach name {u_slice0 u_slice2 u_slice1 u_slice3} {
  place_fixed [dict get $slices $name] [expr {$core_x + $position * $pitch}] $row_y R0
  incr position
}
puts [format "slice pitch %.3f um, channel %.3f um, strip %.3f um" $pitch $channel [expr {$row_y - $core_y}]]

# ---------------------------------------------------------------------------
# Strip macros
# ---------------------------------------------------------------------------

set strip_h  [expr {$row_y - $core_y}]
set site_w   0.054
set row_h    0.27

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set y [expr {$core_y + [snap [expr {($strip_h - $height) / 2.0}] $row_h]}]
  switch [$master getName] {
    fakeram7_256x32 {
      # threshold store, centred under the middle channel
      set x [expr {$core_x + [snap [expr {($core_w - $width) / 2.0}] $site_w]}]
      place_fixed $inst $x $y R0
    }
    fakeram_256x64 {
      # mask store, flush east, pins facing the mask port logic
      set x [expr {$core_x + [snap [expr {$core_w - $width}] $site_w]}]
      place_fixed $inst $x $y R0
    }
  }
}
