# Orthosie-IMC slice: the specification's limits. Port budgets belong to the partition's own configuration.

kind = "block"
kit = "asap7"

# Planned size of one slice (estimate 25,000 instances at two lanes).
cells = 50000

[limits]
# 3% static drop at 1.25 times full-load power equals 2.4% at full-load power.
# The slice's own share of that is set in the specification; this is the whole limit.
ir_drop_pct = 2.4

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
