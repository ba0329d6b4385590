# ===========================================================================
# eco_repair.tcl : setup, hold and slew repair around the alarm logic
# ===========================================================================
# Repair runs on the extracted routed wires with every frozen cell under
# dont_touch, so it sizes only the ECO's own cells, adds buffers and delay
# cells, and never takes a frozen buffer out.

source $::env(SCRIPTS_DIR)/load.tcl
load_design alarm_5_route.odb alarm_0_start.sdc
source $::env(ORTHOSIE_ROOT)/flow/common/hold_delay_cells.tcl

# Frozen paths are held to the constraints' own hold uncertainty, which
# they met at sign-off, so the flow's extra hold margin is left out here.
# The changed paths get theirs at their ends (below).
set block [ord::get_db_block]
set ::env(FLOW_HOLD_MARGIN) 0
set ::clock_tree_built 1
source $::env(ROUTED_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(ROUTED_DONT_USE_CELLS)

proc routed_extraction {} {
  set spef $::env(RESULTS_DIR)/alarm_repair.spef
  estimate_parasitics -global_routing
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc slack_summary {when pins} {
  foreach corner $::env(CORNERS) {
    set setup [find_timing_paths -path_delay max -scenes $corner -sort_by_slack -group_path_count 1]
    set hold  [find_timing_paths -path_delay min -scenes $corner -sort_by_slack -group_path_count 1]
    set end_setup [find_timing_paths -to $pins -path_delay max -scenes $corner -sort_by_slack -group_path_count 1]
    set end_hold  [find_timing_paths -to $pins -path_delay min -scenes $corner -sort_by_slack -group_path_count 1]
    utl::info FLW 1061 [format "%s, corner %s: setup %.1f ps, hold %.1f ps; at the changed ends, with their guard, setup %.1f ps, hold %.1f ps" \
      $when $corner [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack] \
      [get_property [lindex $end_setup 0] slack] [get_property [lindex $end_hold 0] slack]]
  }
}

# ---------------------------------------------------------------------------
# Frozen cells
# ---------------------------------------------------------------------------
set new_cells {}
set handle [open $::env(RESULTS_DIR)/alarm_new_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set new_cells $name 1
}
close $handle

set before {}
set frozen {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {![dict exists $new_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend frozen $inst
  }
}

# ---------------------------------------------------------------------------
# Ends of the changed paths
# ---------------------------------------------------------------------------
# The clock pins of the new flops, and of every flop or clock gate that a
# new cell feeds. There the repair sees the uncertainty of
# ALARM_END_SETUP_UNCERTAINTY and ALARM_END_HOLD_UNCERTAINTY in place of
# the constraints' own, so it keeps slack in hand on the changed paths
# without reaching into frozen ones.
proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [string match ICG* [$master getName]]}
}

set end_clocks {}
set end_data {}
foreach name [dict keys $new_cells] {
  set inst [$block findInst $name]
  if {[is_register $inst]} {
    dict set end_clocks [$inst getName] 1
    foreach pin {D SI} {
      lappend end_data [get_pins "[$inst getName]/$pin"]
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {[$load isInputSignal] && [is_register $other] && [[$load getMTerm] getName] ne "CLK"} {
        dict set end_clocks [$other getName] 1
        lappend end_data [get_pins "[$other getName]/[[$load getMTerm] getName]"]
      }
    }
  }
}
set end_pins [get_pins [lmap name [dict keys $end_clocks] { string cat $name /CLK }]]
set_clock_uncertainty -setup $::env(ALARM_END_SETUP_UNCERTAINTY) $end_pins
set_clock_uncertainty -hold  $::env(ALARM_END_HOLD_UNCERTAINTY) $end_pins
utl::info FLW 1063 "[llength $end_pins] clock pins end the changed paths"

routed_extraction
slack_summary "after the ECO route" $end_data

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose

# Where a late path into the new logic stays short, the frozen gates on it
# move to the faster flavour in place, worst path first, up to
# ALARM_FROZEN_SWAPS of them. Such a swap keeps the cell's footprint, place
# and wires, and the repair then sizes the new cells once more.
set db [ord::get_db]
set swapped {}
foreach path [find_timing_paths -to $end_data -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                -slack_max 0 -sort_by_slack] {
  foreach point [get_property $path points] {
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
    if {$inst eq "NULL" || [dict exists $new_cells [$inst getName]] || [[$inst getMaster] isSequential]
        || [dict exists $swapped [$inst getName]] || [dict size $swapped] >= $::env(ALARM_FROZEN_SWAPS)} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_R$} $master_name -> base]} { continue }
    set faster [$db findMaster ${base}_ASAP7_75t_L]
    if {$faster eq "NULL" || [$faster getWidth] != [[$inst getMaster] getWidth]} { continue }
    $inst setDoNotTouch 0
    $inst swapMaster $faster
    $inst setDoNotTouch 1
    dict set swapped [$inst getName] "$master_name -> [$faster getName]"
  }
}
dict for {name change} $swapped {
  utl::info FLW 1064 "frozen $name: $change"
}
if {[dict size $swapped]} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
}

hold_delay_cells_free
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN) -setup_margin 0 -skip_buffer_removal -verbose
hold_delay_cells_bar

# The repair's cells are legalized among locked neighbours
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![dict exists $new_cells [$inst getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set touched {}
set added {}
set resized {}
set eco_resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  if {[dict exists $before $name] && ![dict exists $new_cells $name]} {
    lappend resized $name
  } elseif {[dict exists $before $name]} {
    lappend eco_resized $name
  } else {
    lappend added $name
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set record [open $::env(RESULTS_DIR)/alarm_new_cells.txt a]
foreach name $added {
  puts $record $name
}
close $record
set record [open $::env(REPORTS_DIR)/repair_changes.txt w]
puts $record "added [llength $added]: [lsort $added]"
puts $record "frozen cells resized [llength $resized]: [lsort $resized]"
puts $record "ECO cells resized [llength $eco_resized]"
puts $record "rerouted [dict size $touched]: [lsort [dict keys $touched]]"
close $record
utl::info FLW 1062 [format "%d cells added, %d frozen and %d ECO cells resized by the repair, %d nets to route again" \
  [llength $added] [llength $resized] [llength $eco_resized] [dict size $touched]]

if {[dict size $touched]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/alarm_repair_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
routed_extraction
slack_summary "after the repair" $end_data
foreach inst $frozen {
  $inst setDoNotTouch 0
}
write_db $::env(RESULTS_DIR)/alarm_6_repair.odb
