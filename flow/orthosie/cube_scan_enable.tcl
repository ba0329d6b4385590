# ===========================================================================
# cube_scan_enable.tcl : local scan_en buffers in the pass-through channels
# ===========================================================================

# Each stage's 513 SE pins run the full height of a narrow channel, and the
# repair buffer that the placer sets at the channel mouth cannot drive them
# (about 900 ps of slew). One buffer per 32 rows is placed at the east end
# of the middle row of its group instead, all fed from one trunk buffer at
# the middle of the channel, and the repair builds the tree above the trunk.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set span   32

foreach stage {u_cube_stage0 u_cube_stage1} {
  set group [$block findGroup ${stage}_group]
  set flops {}
  foreach inst [$group getInsts] {
    if {[$inst findITerm SE] ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend flops [list $y $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set region_box [lindex [[$group getRegion] getBoundaries] 0]

  set trunk [odb::dbInst_create $block $trunk_master "${stage}_scan_enable_trunk"]
  set source [odb::dbNet_create $block "${stage}_scan_enable_root"]
  [$trunk findITerm A] connect [[[lindex $flops 0 1] findITerm SE] getNet]
  [$trunk findITerm Y] connect $source
  foreach supply {VDD VSS} {
    [$trunk findITerm $supply] connect [$block findNet $supply]
  }
  set middle [lindex $flops [expr {[llength $flops] / 2}] 1]
  lassign [$middle getLocation] x y
  $trunk setOrient [$middle getOrient]
  $trunk setLocation [expr {[$region_box xMax] - [$master getWidth] - [$trunk_master getWidth]}] $y
  $trunk setPlacementStatus PLACED
  $group addInst $trunk

  for {set first 0} {$first < [llength $flops]} {incr first $span} {
    set members [lrange $flops $first [expr {$first + $span - 1}]]
    set index [expr {$first / $span}]
    set buffer [odb::dbInst_create $block $master "${stage}_scan_enable_buffer_$index"]
    set net [odb::dbNet_create $block "${stage}_scan_enable_$index"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach supply {VDD VSS} {
      [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    foreach member $members {
      set pin [[lindex $member 1] findITerm SE]
      $pin disconnect
      $pin connect $net
    }

    set middle [lindex $members [expr {[llength $members] / 2}] 1]
    lassign [$middle getLocation] x y
    $buffer setOrient [$middle getOrient]
    $buffer setLocation [expr {[$region_box xMax] - [$master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    $group addInst $buffer
  }
  puts "$stage: [llength $flops] SE pins behind [expr {([llength $flops] + $span - 1) / $span}] buffers"
}
