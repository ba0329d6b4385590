# ===========================================================================
# slice_func.sdc : orthosie_slice functional mode
# ===========================================================================
# Times in ps, capacitances in fF

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# core_clk
# ---------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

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
}

# ---------------------------------------------------------------------------
# Neighbours
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Boundary to the top
# ---------------------------------------------------------------------------
# The top spends 350 ps of each boundary cycle, counted from the mean clock
# arrival at the registers. Its inputs change no earlier than 40 ps after
# that arrival, because each comes from a top register through at least
# 40 um of wire (run 20 held them 65 ps or more after it), so the slice
# carries no hold buffers for a 0 ps input.
set outside [at_mean_arrival core_clk]

set stream_inputs [get_ports {rst_n in_* cfg_*}]
set_input_delay {*}$outside -max 350 $stream_inputs
set_input_delay {*}$outside -min 40  $stream_inputs

set stream_outputs [get_ports {out_*}]
set_output_delay {*}$outside -max 350 $stream_outputs
set_output_delay {*}$outside -min 0   $stream_outputs

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------
# scan_in and scan_out run through the top straight to its own scan pins,
# which have 500 ps. The top's wire between the two takes up to 150 ps more,
# and at least 20 ps.
set_input_delay  {*}$outside -max 650 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 20  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 650 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# In the flow, scan_en is timed from the clock edge.
if {!$scan_held} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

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
