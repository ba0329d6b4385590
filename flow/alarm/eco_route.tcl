# ===========================================================================
# eco_route.tcl : wires of the changed nets routed again
# ===========================================================================
# Every net on a new cell, and every frozen net that lost a pin, loses its
# wires and is routed anew. The rest keep theirs, and M8 and M9 are out of
# reach of the router.

set block [ord::get_db_block]

# Nets whose pins changed
set touched {}
foreach inst $::alarm_new {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $::alarm_touched {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set report [open $::env(REPORTS_DIR)/rerouted_nets.txt w]
puts $report [join [lsort [dict keys $touched]] "\n"]
close $report
utl::info FLW 1041 "[dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/alarm_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
