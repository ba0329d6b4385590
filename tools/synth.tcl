# ===========================================================================
# synth.tcl : gatesyn synthesis of the slice or the top
# ===========================================================================

# Level (slice or top), output folder, RTL files
lassign $argv level out_dir
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 6}]
set flavours [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "RVT LVT"}]

switch -- $level {
  slice {
    set top      orthosie_slice
    set sdc      constraints/slice_func.sdc
    set macros   {fakeram_256x128 fakeram7_256x32}
  }
  top {
    set top      orthosie
    set sdc      constraints/orthosie_func.sdc
    set macros   {fakeram7_256x32 fakeram_256x64}
  }
  default { error "level must be slice or top, not $level" }
}
file mkdir $out_dir
set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and neither have the falling-edge flops and the
# latches. DFFASRHQNx1 stays free for the two reset synchronizers, which
# are the only flops with an asynchronous reset. The rest follows the
# platform's own list.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_* DFFLQ* DFFLQN* DHL* DLL*
}
set liberty {}
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour $flavours {
  set tag [string map {VT ""} $flavour]
  lappend liberty \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  lappend liberty $platform/lib/NLDM/$macro.lib
  lappend lefs $platform/lef/$macro.lef
}
# The hardened slice is a cell of its own timing view at the top
if {$level eq "top"} {
  lappend liberty $::env(SLICE_LIBERTY)
}
read_liberty -dont_use $dont_use {*}$liberty
read_lef {*}$lefs

# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------
# Registers keep their names and polarity so that the sign-off register
# check and the equivalence check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_tie_cells -per_port

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

report_results                    > $out_dir/results.rpt
report_cell_usage                 > $out_dir/cells.rpt
report_checks -path_count 20      > $out_dir/paths.rpt
report_estimate                   > $out_dir/estimate.rpt
report_self_check                 > $out_dir/self_check.rpt
write_netlist $out_dir/synth.v
write_reference $out_dir/reference.v
