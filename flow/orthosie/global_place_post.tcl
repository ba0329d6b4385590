# ===========================================================================
# global_place_post.tcl : pass-through rows, chains and scan enable
# ===========================================================================

source $::env(ORTHOSIE_ROOT)/flow/orthosie/cube_datapath.tcl

# Synthesis ties scan_out[19:16] low through one common net, and the chain
# stitcher would then drive all four ports from the last chain. Each port
# gets a net of its own first.
set block [ord::get_db_block]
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
