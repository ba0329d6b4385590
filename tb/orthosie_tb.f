// ===========================================================================
// orthosie_tb.f : sources of the top-level testbench
// ===========================================================================
rtl/orthosie_sync.v
rtl/orthosie_clock_gate.v
rtl/orthosie_sram_256x128.v
rtl/orthosie_sram_256x32.v
rtl/orthosie_sram_256x64.v
rtl/orthosie_lane.v
rtl/orthosie_slice.v
rtl/orthosie_input.v
rtl/orthosie_merge.v
rtl/orthosie_mask.v
rtl/orthosie_cube_stage.v
rtl/orthosie.v
tb/models/fakeram_256x128.v
tb/models/fakeram7_256x32.v
tb/models/fakeram_256x64.v
tb/orthosie_tb.sv
