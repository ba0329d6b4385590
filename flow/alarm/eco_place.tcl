# ===========================================================================
# eco_place.tcl : new cells legalized among the frozen ones
# ===========================================================================
# The fillers go first, each noted with its place, so that the finishing
# step puts back every filler that no new cell covers under its own name.
# Every other cell is LOCKED around detailed placement, so only the new
# cells move, and PLACED again after it.

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Fillers
# ---------------------------------------------------------------------------
set fill_masters {}
foreach name $::env(FILL_CELLS) {
  dict set fill_masters $name 1
}
set record [open $::env(RESULTS_DIR)/alarm_fillers.txt w]
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $fill_masters $master]} { continue }
  puts $record [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
  incr removed
}
close $record
utl::info FLW 1031 "$removed fillers taken out"

# ---------------------------------------------------------------------------
# Legalize
# ---------------------------------------------------------------------------
set new_cells {}
foreach inst $::alarm_new {
  dict set new_cells [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set seeds {}
foreach inst $::alarm_new {
  dict set seeds [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set record [open $::env(RESULTS_DIR)/alarm_new_cells.txt w]
foreach inst $::alarm_new {
  puts $record [$inst getName]
}
close $record

set dbu [$block getDbUnitsPerMicron]
set moves [lmap inst $::alarm_new {
  lassign [dict get $seeds [$inst getName]] x y
  lassign [$inst getLocation] x_now y_now
  expr {(abs($x_now - $x) + abs($y_now - $y)) / double($dbu)}
}]
utl::info FLW 1032 [format "%d new cells legalized, %.1f um from their starting places at most, %.1f um on average" \
  [llength $moves] [tcl::mathfunc::max {*}$moves] [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}]]
