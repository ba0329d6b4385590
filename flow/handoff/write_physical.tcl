# ===========================================================================
# write_physical.tcl : abstract and netlists of a routed level
# ===========================================================================

read_db $::env(HANDOFF_DB)

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

# Fill, decap and tap cells, which only the physical netlist keeps
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    dict set physical [$master getName] 1
  }
}
puts "physical cells: [lsort [dict keys $physical]]"

write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
write_verilog -remove_cells [dict keys $physical] $::env(HANDOFF_NETLIST)
