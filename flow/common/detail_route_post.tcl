# ===========================================================================
# detail_route_post.tcl : hold repair on the routed wires
# ===========================================================================
# Both levels use it. At the top, hold is repaired on the global routes
# (global_route_post.tcl), and the routed wires then differ from their
# estimate on a few long input nets: in run 41 the routed msk_ready, which
# reaches the mask's registers from its pin, was up to 13 ps faster than
# its global route, and nine mask registers missed the flow's hold margin
# at the fast corner. In the slice, the global routes' estimate read hold
# between clock-gate groups pessimistically: of run 51's 606 buffers on
# those paths, the routed slack without them was +10.4 ps at the median
# and below zero on 8. The slice's repair on the global routes therefore
# takes only clear misses (route.mk), and this step the rest. Here the
# routed wires are extracted, hold is repaired once more against them with
# the flow's extra hold uncertainty cut to ROUTED_FLOW_HOLD_MARGIN, and
# the nets that the repair touched are routed again. Every cell that
# stood before keeps its place and footprint: only the new buffers are
# placed, each in the fence of its loads.
source [file join [file dirname [info script]] fence_join.tcl]
source [file join [file dirname [info script]] hold_delay_cells.tcl]

set block [ord::get_db_block]
set ::env(FLOW_HOLD_MARGIN) $::env(ROUTED_FLOW_HOLD_MARGIN)
set ::clock_tree_built 1
source $::env(ROUTED_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(ROUTED_DONT_USE_CELLS)

# The global-route estimate is made first, so that a net which the repair
# cuts or adds is estimated from its route, and the extraction then
# replaces it on every routed net.
proc routed_extraction {} {
  set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
  estimate_parasitics -global_routing
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc hold_summary {when} {
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set worst [find_timing_paths -path_delay min -scenes $corner -sort_by_slack -group_path_count 1]
    set late [find_timing_paths -path_delay max -scenes $corner -sort_by_slack -group_path_count 1]
    utl::info FLW 930 [format "%s, corner %s: hold %.1f ps with the flow's margin, %d endpoints below 0; setup %.1f ps" \
      $when $corner [get_property [lindex $worst 0] slack] [llength $paths] [get_property [lindex $late 0] slack]]
  }
}

routed_extraction
hold_summary "on the routed wires"

set before {}
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
# The flow clears HOLD_SLACK_MARGIN at this stage, and at a margin of zero
# or more the repair pads endpoints that meet hold narrowly (1,346 buffers
# for 78 failing endpoints in run 44), so the margin is given here, and
# with it the setup margin that the buffers must leave (route.mk).
hold_delay_cells_free
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN) \
  -setup_margin $::env(ROUTED_SETUP_SLACK_MARGIN) -match_cell_footprint -verbose
hold_delay_cells_bar
join_load_fences $before
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net on a new or resized cell are routed again.
set touched {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
utl::info FLW 931 "$added hold buffers added on the routed wires, [dict size $touched] nets routed again"
if {[dict size $touched]} {
  detailed_route {*}$::all_args
  routed_extraction
  hold_summary "after the repair"
}
