# ===========================================================================
# cube_datapath.tcl : pass-through placed bit by bit in its rows
# ===========================================================================

# Each pass-through bit gets one row of the channels, at the height of its
# pins. West to east in that row: the input port buffer and the stage-0 D
# inverter, the stage-0 flop and the inverter that drives the link (channel
# between u_slice0 and u_slice2), a relay buffer (middle channel), then the
# stage-1 flop, its output inverter and the output port buffer (channel
# between u_slice1 and u_slice3). The global placer left these cells where
# the legalizer would scatter them, because the ports lie over the slices.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc single_io {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Cells from a net to the first flop, through single-fanout buffers and
# inverters. Returns {cells flop}, or {} where the path branches.
proc walk_to_flop {net} {
  set cells {}
  for {set step 0} {$step < 8} {incr step} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1} {
      return {}
    }
    set inst [lindex $loads 0]
    if {[[$inst getMaster] isSequential]} {
      return [list $cells $inst]
    }
    if {![single_io $inst]} {
      return {}
    }
    lappend cells $inst
    set net [output_net $inst]
  }
  return {}
}

# Cells from a flop's QN to an output port, ignoring the scan input loads.
proc walk_to_port {flop} {
  set net [[$flop findITerm QN] getNet]
  set cells {}
  for {set step 0} {$step < 8} {incr step} {
    if {[llength [$net getBTerms]]} {
      return $cells
    }
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [single_io [$iterm getInst]]} { lappend next [$iterm getInst] }
    }
    if {[llength $next] != 1} {
      return {}
    }
    lappend cells [lindex $next 0]
    set net [output_net [lindex $next 0]]
  }
  return {}
}

proc channel_between {west east} {
  set block [ord::get_db_block]
  set halo [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
  list [expr {[[[$block findInst $west] getBBox] xMax] + $halo}] \
       [expr {[[[$block findInst $east] getBBox] xMin] - $halo}]
}

proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} { return $row }
  }
  return NULL
}

# Place cells side by side from x in the row that holds y.
proc pack {cells x y group} {
  set row [row_at $x $y]
  set site [[$row getSite] getWidth]
  set row_y [[$row getBBox] yMin]
  set x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin] + $site - 1) / $site) * $site}]
  foreach inst $cells {
    set old [$inst getGroup]
    if {$old ne "NULL" && $old ne $group} { $old removeInst $inst }
    if {[$inst getGroup] eq "NULL"} { $group addInst $inst }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
}

proc resize {inst name} {
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL"} { $inst swapMaster $master }
}

# ---------------------------------------------------------------------------
# Channels and the relay fence
# ---------------------------------------------------------------------------

lassign [channel_between u_slice0 u_slice2] first_x0 first_x1
lassign [channel_between u_slice2 u_slice1] middle_x0 middle_x1
lassign [channel_between u_slice1 u_slice3] second_x0 second_x1
set row_box [[$block findInst u_slice0] getBBox]

set first_group  [$block findGroup u_cube_stage0_group]
set second_group [$block findGroup u_cube_stage1_group]
set relay_region [odb::dbRegion_create $block u_cube_relay_fence]
$relay_region setRegionType INCLUSIVE
odb::dbBox_create $relay_region $middle_x0 [$row_box yMin] $middle_x1 [$row_box yMax]
set relay_group [odb::dbGroup_create $relay_region u_cube_relay_group]
set relay_master [$db findMaster BUFx4_ASAP7_75t_R]

# ---------------------------------------------------------------------------
# Bits
# ---------------------------------------------------------------------------

set placed 0
set skipped {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^cube_in_data\[(\d+)\]$} $name -> bit]} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set entry [walk_to_flop [$bterm getNet]]
  if {$entry eq ""} { lappend skipped $name; continue }
  lassign $entry input_cells first_flop
  set link [walk_to_flop [[$first_flop findITerm QN] getNet]]
  if {$link eq ""} { lappend skipped $name; continue }
  lassign $link link_cells second_flop
  set output_cells [walk_to_port $second_flop]
  if {$output_cells eq "" || [llength $link_cells] == 0} { lappend skipped $name; continue }

  # The last link cell drives about 135 um to the relay, the relay as far
  # again, and the output port buffer about 125 um to the east pin.
  set driver [lindex $link_cells end]
  resize $driver [regsub {x[0-9p]+[a-z]*_} [[$driver getMaster] getName] x4_]
  resize [lindex $output_cells end] BUFx4_ASAP7_75t_R

  set relay [odb::dbInst_create $block $relay_master "u_cube_relay_$bit"]
  set far_net [output_net $driver]
  set near_net [odb::dbNet_create $block "u_cube_relay_${bit}_out"]
  [$second_flop findITerm D] disconnect
  [$second_flop findITerm D] connect $near_net
  [$relay findITerm A] connect $far_net
  [$relay findITerm Y] connect $near_net
  foreach supply {VDD VSS} {
    [$relay findITerm $supply] connect [$block findNet $supply]
  }

  pack [concat $input_cells [list $first_flop] $link_cells] $first_x0 $pin_y $first_group
  pack [list $relay] [expr {($middle_x0 + $middle_x1) / 2 - [$relay_master getWidth] / 2}] $pin_y $relay_group
  pack [concat [list $second_flop] $output_cells] $second_x0 $pin_y $second_group
  incr placed
}
puts "pass-through: $placed bits placed in rows, [llength $skipped] left to the placer [lrange $skipped 0 3]"
