# ===========================================================================
# global_place_post.tcl : pass-through rows, chains and scan enable
# ===========================================================================

source $::env(ORTHOSIE_ROOT)/flow/orthosie/cube_datapath.tcl
source $::env(ORTHOSIE_ROOT)/flow/orthosie/slice_input_place.tcl

# The global placer spreads some merge logic into the middle channel,
# which the relay fence now fills, and into the 1.08 um halo under the
# slices, which has no rows. The legalizer then threw those cells up to
# 145 um away. Every cell above the strip's top row that belongs to no
# fence goes straight down into that row instead, and to the nearer side
# of the threshold memory where that stands in the way.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round(1.08 * $dbu)}]
set strip_top [expr {[[[$block findInst u_slice0] getBBox] yMin] - $halo}]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] ne "orthosie_slice"} {
    set box [$inst getBBox]
    lappend memories [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
  }
}
set lowered 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getGroup] ne "NULL" || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y + [$master getHeight] <= $strip_top} {
    continue
  }
  set width [$master getWidth]
  foreach span $memories {
    lassign $span x0 x1
    if {$x + $width > $x0 && $x < $x1} {
      set x [expr {$x + $width / 2 < ($x0 + $x1) / 2 ? $x0 - $width : $x1}]
    }
  }
  $inst setLocation $x [expr {$strip_top - [$master getHeight]}]
  incr lowered
}
puts "channels: $lowered cells outside the fences moved down into the strip"

# Synthesis ties scan_out[19:16] low through one common net, and the chain
# stitcher would then drive all four ports from the last chain. Each port
# gets a net of its own first.
foreach {number clock} $::env(SCAN_CHAINS) {
  set port [$block findBTerm "scan_out\[$number\]"]
  set net [$port getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 1 && [$net getName] ne [$port getName]} {
    $port disconnect
    $port connect [odb::dbNet_create $block "scan_out_${number}_port"]
  }
}

source $::env(ORTHOSIE_ROOT)/flow/common/scan_stitch.tcl
source $::env(ORTHOSIE_ROOT)/flow/orthosie/cube_scan_enable.tcl
source $::env(ORTHOSIE_ROOT)/flow/orthosie/scan_enable_spine.tcl
