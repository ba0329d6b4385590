# ===========================================================================
# scan_enable_spine.tcl : scan_en to the slices and pass-through trunks
# ===========================================================================

# Each slice needs scan_en about 550 ps before the clock edge (its own
# tree), which leaves the top under 450 ps to reach four slices 400 um
# apart. Repair had hung the slice pins and the pass-through trunks at the
# far ends of the strip's own scan_en tree, 800 ps deep. They get a spine
# of their own instead: a root at the port, a hub for each half along the
# top of the strip, a repeater near the outer channel, and a leaf buffer
# under each slice pin. The spine is held against repair, so its sizes and
# places stay as set here.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set strong [$db findMaster BUFx12f_ASAP7_75t_R]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set row_y [expr {[[[$block findInst u_slice0] getBBox] yMin] / double($dbu)}]
set ::spine_nets {}
set spine_y [expr {$row_y - 2.5}]

# The flow sources this file inside a procedure, so the list of spine
# nets is kept in the global namespace.
proc spine_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::spine_nets $net
  return $net
}

# Buffer of the given master from net input to net output, centred at x, y
proc spine_buffer {name master input output x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach supply {VDD VSS} {
    [$inst findITerm $supply] connect [$block findNet $supply]
  }
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $inst
}

proc pin_x {inst_name pin_name} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  expr {[lindex [$iterm getAvgXY] 1] / double([$block getDbUnitsPerMicron])}
}

# Moves a load pin from its net onto a new net
proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# ---------------------------------------------------------------------------
# Root and hubs
# ---------------------------------------------------------------------------
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]

# The buffers that placement has already hung on scan_en go first, so that
# the design repair builds the strip's tree afresh below its own root. The
# local buffers of the pass-through channels stay.
set flattened 0
while {1} {
  set buffers {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && ![string match u_cube_stage*_scan_enable* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  if {![llength $buffers]} {
    break
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        move_pin $iterm $port_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr flattened
  }
}

# The strip's SE pins move behind a root of their own, so that the port
# drives just the two roots and the strip's tree cannot swallow the spine.
set strip_net [odb::dbNet_create $block scan_en_strip]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    move_pin $iterm $strip_net
  }
}
set strip_root [spine_buffer scan_en_strip_root $strong $port_net $strip_net [expr {$port_x + 1.0}] 1.35]
$strip_root setDoNotTouch 0

set trunk_net [spine_net scan_en_spine]
spine_buffer scan_en_spine_root $strong $port_net $trunk_net [expr {$port_x - 1.0}] 1.35
lappend ::spine_nets $port_net

set west [spine_net scan_en_spine_west]
set east [spine_net scan_en_spine_east]
spine_buffer scan_en_spine_west_hub $strong $trunk_net $west [expr {$port_x - 30.0}] $spine_y
spine_buffer scan_en_spine_east_hub $strong $trunk_net $east [expr {$port_x + 30.0}] $spine_y

# ---------------------------------------------------------------------------
# Outer repeaters
# ---------------------------------------------------------------------------
# One stands where the spine turns up into each pass-through channel.
set west_far [spine_net scan_en_spine_west_far]
set east_far [spine_net scan_en_spine_east_far]
set channel_west [expr {([pin_x u_slice0 scan_en] + [pin_x u_slice2 scan_en]) / 2.0}]
set channel_east [expr {([pin_x u_slice1 scan_en] + [pin_x u_slice3 scan_en]) / 2.0}]
spine_buffer scan_en_spine_west_repeater $strong $west $west_far $channel_west $spine_y
spine_buffer scan_en_spine_east_repeater $strong $east $east_far $channel_east $spine_y

# ---------------------------------------------------------------------------
# Slice pins and trunks
# ---------------------------------------------------------------------------
set feeds [dict create u_slice2 $west u_slice0 $west_far u_slice1 $east u_slice3 $east_far]
dict for {name feed} $feeds {
  set net [spine_net ${name}_scan_en]
  move_pin [[$block findInst $name] findITerm scan_en] $net
  spine_buffer ${name}_scan_en_leaf $leaf_master $feed $net [pin_x $name scan_en] $spine_y
}

foreach {stage feed} [list u_cube_stage0 $west_far u_cube_stage1 $east_far] {
  set trunk [$block findInst ${stage}_scan_enable_trunk]
  if {$trunk eq "NULL"} {
    utl::error FLW 830 "no scan_en trunk for $stage"
  }
  move_pin [$trunk findITerm A] $feed
}

foreach net $::spine_nets {
  $net setDoNotTouch 1
}
puts "scan_en spine: $flattened placement buffers taken out, 9 buffers to 4 slices and 2 trunks, strip root to [llength [$strip_net getITerms]] pins"
