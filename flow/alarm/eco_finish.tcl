# ===========================================================================
# eco_finish.tcl : fill, supplies, final views and figures of the ECO
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design alarm_6_repair.odb alarm_0_start.sdc
source [file dirname [info script]]/eco_procs.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Fillers
# ---------------------------------------------------------------------------
# Each filler of the start goes back under its own name where no new cell
# lies, and the flow's filler placement fills what is left around them.
# The new fillers take a prefix of their own, so that none reuses the name
# of a filler that did not come back.
set rows {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} { continue }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
proc covered {rows x_min x_max y} {
  if {![dict exists $rows $y]} {
    return 0
  }
  foreach span [dict get $rows $y] {
    if {[lindex $span 0] < $x_max && [lindex $span 1] > $x_min} {
      return 1
    }
  }
  return 0
}

# Only rows that hold new cells need a search
set new_rows {}
set handle [open $::env(RESULTS_DIR)/alarm_new_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict set new_rows [[$inst getBBox] yMin] 1
  }
}
close $handle

set restored 0
set dropped 0
set handle [open $::env(RESULTS_DIR)/alarm_fillers.txt]
while {[gets $handle line] >= 0} {
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  if {[dict exists $new_rows $y] && [covered $rows $x [expr {$x + [$master getWidth]}] $y]} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $handle
filler_placement -prefix ALARM_FILLER_ $::env(FILL_CELLS)
utl::info FLW 1071 "$restored fillers back in place, $dropped under new cells, the gaps filled anew"

global_connect
write_db $::env(RESULTS_DIR)/6_final.odb

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
# Against the start, as the frozen check counts them. Fillers are counted
# apart, since the finishing step lays new ones where the gaps changed.
layout_record $::env(RESULTS_DIR)/alarm_final_layout.txt

proc read_record {path} {
  set cells {}
  set nets {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "cell"} {
      dict set cells [lindex $line 1] [lrange $line 2 end]
    } else {
      dict set nets [lindex $line 1] [lindex $line 2]
    }
  }
  close $handle
  list $cells $nets
}
lassign [read_record $::env(RESULTS_DIR)/alarm_start_layout.txt] start_cells start_nets
lassign [read_record $::env(RESULTS_DIR)/alarm_final_layout.txt] final_cells final_nets

set fill_masters {}
foreach name $::env(FILL_CELLS) {
  dict set fill_masters $name 1
}
foreach figure {cells_added cells_removed cells_resized cells_moved fillers_added fillers_removed
                nets_rerouted nets_added nets_removed} {
  set $figure 0
}
set listing [open $::env(REPORTS_DIR)/alarm_changes.txt w]
dict for {name cell} $final_cells {
  set fill [dict exists $fill_masters [lindex $cell 0]]
  if {[dict exists $start_cells $name] && [dict exists $fill_masters [lindex [dict get $start_cells $name] 0]]} {
    set fill 1
  }
  if {![dict exists $start_cells $name]} {
    incr [expr {$fill ? "fillers_added" : "cells_added"}]
    if {!$fill} { puts $listing "added    $name [lindex $cell 0]" }
    continue
  }
  set old [dict get $start_cells $name]
  if {[lindex $old 0] ne [lindex $cell 0]} {
    incr cells_resized
    puts $listing "resized  $name [lindex $old 0] -> [lindex $cell 0]"
  }
  if {[lrange $old 1 end] ne [lrange $cell 1 end]} {
    incr cells_moved
    puts $listing "moved    $name [lrange $old 1 end] -> [lrange $cell 1 end]"
  }
}
dict for {name cell} $start_cells {
  if {![dict exists $final_cells $name]} {
    set fill [dict exists $fill_masters [lindex $cell 0]]
    incr [expr {$fill ? "fillers_removed" : "cells_removed"}]
    if {!$fill} { puts $listing "removed  $name [lindex $cell 0]" }
  }
}
dict for {name wires} $final_nets {
  if {![dict exists $start_nets $name]} {
    incr nets_added
  } elseif {[dict get $start_nets $name] ne $wires} {
    incr nets_rerouted
    puts $listing "rerouted $name"
  }
}
dict for {name wires} $start_nets {
  if {![dict exists $final_nets $name]} {
    incr nets_removed
  }
}
close $listing

set figures [open $::env(REPORTS_DIR)/alarm_figures.txt w]
foreach figure {cells_added cells_removed cells_resized cells_moved nets_rerouted
                nets_added nets_removed fillers_added fillers_removed} {
  puts $figures [format "%-16s %7d" $figure [set $figure]]
}
close $figures
utl::info FLW 1072 [format "cells added %d, removed %d, resized %d, moved %d; nets rerouted %d, added %d" \
  $cells_added $cells_removed $cells_resized $cells_moved $nets_rerouted $nets_added]
