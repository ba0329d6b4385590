# Orthosie-IMC slice: the specification's limits. Port budgets belong to the partition's own configuration.

kind = "block"
kit = "asap7"

# Planned size of one slice (estimate 25,000 instances at two lanes).
cells = 25000

[limits]
# 3% static drop at 1.25 times full-load power equals 2.4% at full-load power.
# The drops of the two levels add: the slice holds 0.8% of it, the top 1.6%.
ir_drop_pct = 0.8

[routing]
# Slices route signals on M1 to M5 only.
top_layer = "M5"

# Macro power for the drop analysis, for each enabled macro.
[power.macro_mw]
fakeram_256x128 = 6.0
fakeram7_256x32 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Slice outline fixed at RTL freeze: 125.064 x 166.32 um, 53% utilization.
[[goal]]
figure = "die_area_um2"
min = 20790
max = 20810
