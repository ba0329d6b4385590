# ===========================================================================
# slice_shift.sdc : orthosie_slice scan shift mode
# ===========================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift runs with scan_en high and the reset held inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

# ---------------------------------------------------------------------------
# core_clk
# ---------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ---------------------------------------------------------------------------
# Neighbours
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]

# The inputs keep the functional mode's earliest change after the mean
# clock arrival (40 ps, scan_in 20 ps).
set timed_inputs [get_ports {in_* cfg_*}]
set_input_delay  {*}$outside -max 3000 $timed_inputs
set_input_delay  {*}$outside -min 40   $timed_inputs
set_input_delay  {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 20   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {out_* scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {out_* scan_out[*]}]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
