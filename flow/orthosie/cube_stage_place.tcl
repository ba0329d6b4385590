# ===========================================================================
# cube_stage_place.tcl : pass-through stages fenced into slice channels
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The first stage stands between the first and second slice from the west,
# the second between the third and fourth. The fences are inclusive,
# because repair and clock buffers join no group and the legalizer would
# push them far out of an exclusive one.
set fences {
  u_cube_stage0 {u_slice0 u_slice2}
  u_cube_stage1 {u_slice1 u_slice3}
}

# Keep the fence clear of the slices' row halos.
set margin [expr {round(1.08 * $dbu)}]

dict for {stage pair} $fences {
  lassign $pair west east
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  set x0 [expr {[$west_box xMax] + $margin}]
  set x1 [expr {[$east_box xMin] - $margin}]
  set y0 [$west_box yMin]
  set y1 [$west_box yMax]

  set region [odb::dbRegion_create $block ${stage}_fence]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region ${stage}_group]

  # Synthesis keeps each flop's polarity with an inverter at its D pin,
  # which carries a flat name, so such a cell goes with its flop.
  set members 0
  foreach inst [$block getInsts] {
    if {![string match "${stage}\[./\]*" [$inst getName]]} {
      continue
    }
    $group addInst $inst
    incr members
    set d_pin [$inst findITerm D]
    if {$d_pin eq "NULL" || [$d_pin getNet] eq "NULL"} {
      continue
    }
    set net [$d_pin getNet]
    foreach driver [$net getITerms] {
      set cell [$driver getInst]
      if {[$driver isOutputSignal] && [llength [$net getITerms]] == 2
          && [llength [$net getBTerms]] == 0 && ![[$cell getMaster] isSequential]
          && [$cell getGroup] eq "NULL"} {
        $group addInst $cell
        incr members
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 20 "no instance of $stage found"
  }
  puts [format "%s: %d cells fenced into %.3f..%.3f um" $stage $members \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
}
