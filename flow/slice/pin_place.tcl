# ===========================================================================
# pin_place.tcl : slice signal pins along the south edge
# ===========================================================================
# Pins stand on M5 tracks between the two reference macro pairs, clear of
# the M5 supply straps. West to east: channels 0 and 1 of lane 0, the
# control and scan group, channels 2 and 3 of lane 1. Within a channel the
# in_data and out_data bits alternate, as the top strip runs them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------
proc channel_pins {channel} {
  set pins {}
  for {set bit [expr {32 * $channel}]} {$bit < 32 * ($channel + 1)} {incr bit} {
    lappend pins "in_data\[$bit\]" "out_data\[$bit\]"
  }
  lappend pins "out_repl\[$channel\]"
  return $pins
}

proc bus {name width} {
  set pins {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

set control [concat \
  [bus in_thr 32] in_wake in_valid in_sof in_end [bus in_bin 9] \
  core_clk rst_n out_valid \
  cfg_clear [bus cfg_lms_shift 4] [bus cfg_ref_shift 4] [bus cfg_ref_floor 16] \
  scan_en "scan_in\[1\]" "scan_out\[1\]" "scan_in\[2\]" "scan_out\[2\]"]

set order [concat \
  "scan_in\[0\]" "scan_out\[0\]" [channel_pins 0] [channel_pins 1] \
  $control \
  [channel_pins 2] [channel_pins 3] "scan_in\[3\]" "scan_out\[3\]"]

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  dict set ports [$bterm getName] 1
}
foreach name $order {
  if {![dict exists $ports $name]} {
    utl::error FLW 711 "pin order names $name, which is no port"
  }
  dict unset ports $name
}
if {[dict size $ports]} {
  utl::error FLW 712 "ports left out of the pin order: [dict keys $ports]"
}

# ---------------------------------------------------------------------------
# Free M5 tracks
# ---------------------------------------------------------------------------
# A track is free where it keeps 0.096 um from every strap of the grid
# that pdn.tcl builds.
set track_offset 0.012
set track_pitch  0.048
set strap_offset $::env(SLICE_STRAP_OFFSET)
set strap_pitch  $::env(SLICE_STRAP_PITCH)
set strap_width  $::env(SLICE_STRAP_WIDTH)
set strap_span   [expr {2 * $strap_width + $::env(SLICE_STRAP_SPACING)}]
set span_west [expr {2 * 8.36 + $::env(SLICE_REFERENCE_GAP) + 1.0}]
set span_east [expr {$width - $span_west}]

set free {}
for {set x [expr {$track_offset + ceil(($span_west - $track_offset) / $track_pitch) * $track_pitch}]} \
    {$x < $span_east} {set x [expr {$x + $track_pitch}]} {
  set into [expr {fmod($x - $strap_offset + 10 * $strap_pitch, $strap_pitch)}]
  if {$into > -0.096 && $into < $strap_span + 0.096} { continue }
  if {$into > $strap_pitch - 0.096} { continue }
  lappend free $x
}
if {[llength $free] < [llength $order]} {
  utl::error FLW 713 "[llength $free] free M5 tracks for [llength $order] pins"
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set step [expr {double([llength $free]) / [llength $order]}]
set index 0
foreach name $order {
  set x [lindex $free [expr {int(($index + 0.5) * $step)}]]
  place_pin -pin_name $name -layer M5 -location [list $x 0.0] -force_to_die_boundary
  incr index
}
utl::info FLW 714 [format "%d pins on %d free M5 tracks from %.3f to %.3f um" \
  [llength $order] [llength $free] $span_west $span_east]
