# ===========================================================================
# clock_session.tcl : one level, one corner and mode, for the clock reports
# ===========================================================================
# Sourced by report_clocks.tcl and clock_tree_table.tcl. The top is linked
# with its slices' hierarchy, so that it is timed from its own clock ports
# down to the slices' registers.

set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)
set top    $::env(CLOCK_TOP)
set platform $::env(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
set macros {fakeram_256x128 fakeram7_256x32 fakeram_256x64}
set lefs [list $platform/lef/asap7_tech_1x_201209.lef {*}[glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]]
foreach macro $macros {
  lappend lefs $platform/lef/$macro.lef
}
foreach lef $lefs {
  read_lef $lef
}

# The macros have a typical view only, which serves every corner.
set families {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib}
foreach flavour {RVT LVT SLVT} {
  foreach family $families {
    set pattern [string map [list * ${flavour}_${corner}_nldm] $family]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$pattern
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------
foreach netlist $::env(CLOCK_VERILOG) {
  read_verilog $netlist
}
link_design -hier $top

# CLOCK_SPEF pairs an instance path with a SPEF file ("-" for the level
# itself).
foreach {path spef} $::env(CLOCK_SPEF) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# The functional constraints hold scan_en low only where SIGNOFF_MODE is
# set, as in sign-off. The flow leaves it free.
set ::env(SIGNOFF_MODE) $mode
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

