# ===========================================================================
# def_netlist.tcl : Verilog netlist of a placed or routed DEF
# ===========================================================================

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)

# Taps, end caps and fillers have no function, so they stay out of the
# netlist that the simulator reads.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(POWER_VERILOG)
