# ===========================================================================
# orthosie_func.sdc : orthosie top level, functional mode
# ===========================================================================
# Times in ps, capacitances in fF

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name cube_clk -period 1250 [get_ports cube_clk]
set_clock_uncertainty -setup 38 [get_clocks cube_clk]
set_clock_uncertainty -hold  8  [get_clocks cube_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# scan_en is low in functional mode, and sign-off holds it there. The flow
# reads this file without SIGNOFF_MODE and leaves scan_en free, so that it
# builds a fast tree for the scan enables and repairs hold on the shift
# paths too.
set scan_held [info exists ::env(SIGNOFF_MODE)]
if {$scan_held} {
  set_case_analysis 0 [get_ports scan_en]
}

# The router pads every hold path that it finds narrow unless its own
# margin is below zero, which took 2,000 buffers a level beyond the paths
# that missed. Its margin is therefore set just below zero, and the flow
# asks for its margin as extra hold uncertainty here instead.
if {!$scan_held && [info exists ::env(FLOW_HOLD_MARGIN)]} {
  set_clock_uncertainty -hold [expr {8 + $::env(FLOW_HOLD_MARGIN)}] [get_clocks core_clk]
  set_clock_uncertainty -hold [expr {8 + $::env(FLOW_HOLD_MARGIN)}] [get_clocks cube_clk]
}

# ---------------------------------------------------------------------------
# Neighbours
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports {cube_out_*}]

set core_outside [at_mean_arrival core_clk]
set cube_outside [at_mean_arrival cube_clk]

# ---------------------------------------------------------------------------
# core_clk interfaces
# ---------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max 400 [get_ports {fft_*}]
set_input_delay  {*}$core_outside -min 0   [get_ports {fft_*}]

set_output_delay {*}$core_outside -max 450 [get_ports {cln_*}]
set_output_delay {*}$core_outside -min 0   [get_ports {cln_*}]

set_input_delay  {*}$core_outside -max 550 [get_ports msk_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports msk_ready]
set_output_delay {*}$core_outside -max 550 [get_ports {msk_valid msk_last msk_data[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {msk_valid msk_last msk_data[*]}]

# ---------------------------------------------------------------------------
# cube_clk interfaces
# ---------------------------------------------------------------------------
set_input_delay  {*}$cube_outside -max 625 [get_ports {cube_in_*}]
set_input_delay  {*}$cube_outside -min 0   [get_ports {cube_in_*}]

set_output_delay {*}$cube_outside -max 625 [get_ports {cube_out_*}]
set_output_delay {*}$cube_outside -min 0   [get_ports {cube_out_*}]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------
# Chain 19 is the pass-through's, on cube_clk.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]

set_input_delay  {*}$core_outside -max 500 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs

set_input_delay  {*}$cube_outside -max 500 [get_ports {scan_in[19]}]
set_input_delay  {*}$cube_outside -min 0   [get_ports {scan_in[19]}]
set_output_delay {*}$cube_outside -max 500 [get_ports {scan_out[19]}]
set_output_delay {*}$cube_outside -min 0   [get_ports {scan_out[19]}]

# The block's mean core_clk arrival counts the slices' registers too, and
# flat timing of the block found the top's own mean 5.7 ps later at FF,
# where fft_data[8] missed hold by 3.4 ps. The top alone cannot see the
# slices' registers, so the flow repairs its core inputs against a change
# FLOW_INPUT_LEAD before the budget. Sign-off reads the budget itself.
if {!$scan_held && [info exists ::env(FLOW_INPUT_LEAD)]} {
  set_input_delay {*}$core_outside -min -$::env(FLOW_INPUT_LEAD) [get_ports {fft_* msk_ready}]
  set_input_delay {*}$core_outside -min -$::env(FLOW_INPUT_LEAD) $core_scan_inputs
}

# In the flow, scan_en is timed from the edges of both clocks. The clocks
# come from unrelated sources and no data crosses between them, so the
# group keeps the flow from timing scan_en from one clock into the other.
# In sign-off no path is left between them and no group is needed.
if {!$scan_held} {
  set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  set_input_delay {*}$cube_outside -max 0 [get_ports scan_en] -add_delay
  set_input_delay {*}$cube_outside -min 0 [get_ports scan_en] -add_delay
  set_clock_groups -asynchronous -group [get_clocks core_clk] -group [get_clocks cube_clk]

  # Sign-off holds scan_en at 0 in this mode and at 1 in shift mode, so no
  # scan_en path has a setup check there. In the flow its setup within one
  # cycle stood 35 to 131 ps short at the slices' scan_en pins once the
  # slices repaired hold on their routed wires (runs 67 to 72), and in
  # run 67 the setup repair then left cube_clk scan enables at 399 ps of
  # slew. The flow keeps the hold check, for the shift paths.
  set_false_path -setup -from [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# Each reset is asserted asynchronously and released through the two-flop
# synchronizer of its own domain, so its port has no input delay. The path
# into the synchronizer keeps a bound of one period of its clock, and has
# no hold check because the release is resampled there.
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 1250 -from [get_ports cube_rst_n]
set_false_path -hold -from [get_ports cube_rst_n]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
