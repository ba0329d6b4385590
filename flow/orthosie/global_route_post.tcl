# ===========================================================================
# global_route_post.tcl : timing repair on the global routes
# ===========================================================================

# The flow's own repair at this stage is off (route.mk), because its design
# repair buffers hundreds of nets over the slices. Setup and hold are
# repaired here on the global-route parasitics, with the new buffers kept
# in the fences of their loads.
source $::env(ORTHOSIE_ROOT)/flow/common/fence_join.tcl

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

global_route -start_incremental
estimate_parasitics -global_routing
repair_timing_helper
join_load_fences $before
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

set added 0
set fenced 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
    if {[$inst getGroup] ne "NULL"} {
      incr fenced
    }
  }
}
utl::info FLW 920 "$added cells added by repair on the global routes, $fenced of them in a fence"
