# ===========================================================================
# check_place.tcl : constraint, macro and supply checks after placement
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

# ---------------------------------------------------------------------------
# Constraints that match nothing
# ---------------------------------------------------------------------------
# The flow reads the SDC first when it builds the database. A pattern that
# finds no object is only a warning there, so the log is searched for it.
set synth_log [file join $::env(LOG_DIR) 1_synth.log]
set log [open $synth_log]
foreach line [split [read $log] \n] {
  if {[regexp {STA-\d+.*(not found|does nothing)} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}
close $log

# ---------------------------------------------------------------------------
# Unconstrained endpoints
# ---------------------------------------------------------------------------
set report [file join $::env(REPORTS_DIR) 3_check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set channel [open $report]
set text [read $channel]
close $channel
if {[regexp -line {^Warning: .*$} $text line]} {
  lappend failures "timing check: $line (see $report)"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  if {[$box yMin] % round(0.048 * $dbu)} {
    lappend failures "macro $name has its M4 pins off the M4 tracks"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend macros $name $box
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 5} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
  }
}
if {$open > 5} { lappend failures "[expr {$open - 5}] more supply pins are unconnected" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file [file join $::env(REPORTS_DIR) 3_grid_$net.rpt]} message]} {
    lappend failures "supply net $net: $message"
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS: constraints, macros and supplies of the placed slice"
