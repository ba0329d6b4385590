# ===========================================================================
# power_report.tcl : instance power of one level at the typical corner
# ===========================================================================

# ---------------------------------------------------------------------------
# Libraries and design
# ---------------------------------------------------------------------------
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

if {[info exists ::env(POWER_DEF)]} {
  read_def $::env(POWER_DEF)
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(POWER_TOP)
}

read_sdc $::env(POWER_SDC)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# A placed level has no extraction yet, so its wires are estimated from the
# placement with the platform's layer resistance and capacitance.
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
  puts "parasitics: extracted"
} else {
  source $::env(POWER_RC)
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}

# ---------------------------------------------------------------------------
# One report for each activity file
# ---------------------------------------------------------------------------
# Every file of a level annotates the same pins, so a later file replaces
# the whole annotation of the one before.
set jobs [open $::env(POWER_JOBS)]
while {[gets $jobs line] >= 0} {
  lassign $line saif scope report
  read_saif -scope $scope $saif
  report_activity_annotation > $report.annotation
  report_power -instances [get_cells *] -digits 6 > $report
  report_power -digits 6 > $report.groups
  puts "power report: $report"
}
close $jobs
