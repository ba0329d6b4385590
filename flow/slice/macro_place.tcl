# ===========================================================================
# macro_place.tcl : slice macros placed by query
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set width       [expr {[$core dx] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ---------------------------------------------------------------------------
# Macros by master and lane
# ---------------------------------------------------------------------------
# The lane comes from the instance name (u_lane0, g_lane[1].u_lane and the
# like). Where names carry no lane, the sorted macros are split in halves.
proc lanes_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if {[llength $found] != 4} {
    utl::error FLW 701 "expected four $master_name, found [llength $found]"
  }
  set lanes {}
  foreach name $found {
    if {[regexp -nocase {lane[^0-9.]*([0-9]+)} $name -> lane]} {
      dict lappend lanes $lane $name
    }
  }
  if {[dict size $lanes] != 2 || [llength [lindex [dict values $lanes] 0]] != 2} {
    set lanes [dict create 0 [lrange $found 0 1] 1 [lrange $found 2 3]]
  }
  return [lmap lane [lsort -integer [dict keys $lanes]] { dict get $lanes $lane }]
}

proc put {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  utl::info FLW 702 [format "%-48s %-16s %8.3f %8.3f %s" $name [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orient]
}

# ---------------------------------------------------------------------------
# State macros along the north edge
# ---------------------------------------------------------------------------
# Pins are on the west edge of an unrotated macro, so MY turns them east.
# Lane 0 owns the west pair and lane 1 the east pair. Each pair faces a
# channel, and the two inner macros stand back to back at the centre.
# Every macro's y is a multiple of 0.048, so that its M4 pins sit on M4
# tracks.
set state_width  16.72
set state_height 84.0
set state_y [expr {floor(($core_top - $state_height) / 0.048 + 1e-6) * 0.048}]
lassign [lanes_of fakeram_256x128] state_west state_east

put [lindex $state_west 0] 0.0                                     $state_y MY
put [lindex $state_west 1] [expr {$width / 2 - $state_width}]      $state_y R0
put [lindex $state_east 0] [expr {$width / 2}]                     $state_y MY
put [lindex $state_east 1] [expr {$width - $state_width}]          $state_y R0

# ---------------------------------------------------------------------------
# Reference macros in the southern corners
# ---------------------------------------------------------------------------
# Each lane's pair faces a gap of SLICE_REFERENCE_GAP, where the flops on
# the macro pins go. The short rows there still get a tap at each end.
set reference_width 8.36
set reference_gap   $::env(SLICE_REFERENCE_GAP)
set reference_y [expr {ceil($core_bottom / 0.048 - 1e-6) * 0.048}]
lassign [lanes_of fakeram7_256x32] reference_west reference_east

put [lindex $reference_west 0] 0.0 $reference_y MY
put [lindex $reference_west 1] [expr {$reference_width + $reference_gap}] $reference_y R0
put [lindex $reference_east 0] [expr {$width - 2 * $reference_width - $reference_gap}] $reference_y MY
put [lindex $reference_east 1] [expr {$width - $reference_width}] $reference_y R0
