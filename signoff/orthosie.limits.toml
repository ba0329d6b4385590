# Orthosie-IMC top level: the specification's limits.

kind = "block"
kit = "asap7"

# Planned size of the top level's own logic, slices excluded (estimate 14,000 instances).
cells = 14000

[limits]
# 3% static drop at 1.25 times full-load power equals 2.4% at full-load power,
# because static drop is linear in current. The drops of the two levels add,
# so the top holds its own share of 1.6% and each slice the other 0.8%.
ir_drop_pct = 1.6

[routing]
# M8 and M9 carry supply only.
top_layer = "M7"

# Power of each enabled macro of this level for the drop analysis. The slices' macros
# count inside each slice's own run, which the top takes as that block's power.
[power.macro_mw]
fakeram7_256x32 = 3.0
fakeram_256x64 = 3.0

# Clocks by mode. Entries name the clock, so the first match binds per clock.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cube_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cube_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# Port budgets in functional mode.
[[timing.port]]
name = "fft_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "cln_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "msk_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "cube_in_*"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "cube_out_*"
modes = ["func"]
output_ns = [0.0, 0.625]
load_ff = 10.0

# Any other timed port in functional mode (scan outputs) gets half the core period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Every timed port in scan shift at 100 MHz.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads of the neighbours on every port.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: a 512-bin chirp of all 16 channels in 1,024 cycles at two lanes, 2,048 at one.
[[goal]]
figure = "chirp_cycles_times_lanes"
value = "bench_chirp_cycles * bench_lanes"
max = 2048

# Lanes per slice: one or two.
[[goal]]
figure = "bench_lanes"
min = 1
max = 2

# A bin leaves at most 15 cycles after it enters.
[[goal]]
figure = "bench_latency_cycles"
max = 15

# Die outline fixed at RTL freeze: 532.44 x 213.03 um, 2.5:1, from 53% slice utilization.
[[goal]]
figure = "die_area_um2"
min = 113400
max = 113450
