# ===========================================================================
# orthosie_shift.sdc : orthosie top level, scan shift mode
# ===========================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift runs with scan_en high and both resets held inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports cube_rst_n]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name cube_clk -period 10000 [get_ports cube_clk]
set_clock_uncertainty -setup 38 [get_clocks cube_clk]
set_clock_uncertainty -hold  8  [get_clocks cube_clk]

# ---------------------------------------------------------------------------
# Neighbours
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports {cube_out_*}]

set core_outside [at_mean_arrival core_clk]
set cube_outside [at_mean_arrival cube_clk]

# ---------------------------------------------------------------------------
# core_clk ports
# ---------------------------------------------------------------------------
set core_inputs [get_ports {fft_* msk_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_outputs [get_ports {cln_* msk_valid msk_last msk_data[*] scan_out[0] scan_out[1]
  scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
  scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
  scan_out[16] scan_out[17] scan_out[18]}]

set_input_delay  {*}$core_outside -max 3000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ---------------------------------------------------------------------------
# cube_clk ports
# ---------------------------------------------------------------------------
set_input_delay  {*}$cube_outside -max 3000 [get_ports {cube_in_* scan_in[19]}]
set_input_delay  {*}$cube_outside -min 0    [get_ports {cube_in_* scan_in[19]}]
set_output_delay {*}$cube_outside -max 3000 [get_ports {cube_out_* scan_out[19]}]
set_output_delay {*}$cube_outside -min 0    [get_ports {cube_out_* scan_out[19]}]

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
