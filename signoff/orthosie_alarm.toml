# ===========================================================================
# orthosie_alarm.toml : sign-off of the top with the interference alarm
# ===========================================================================

include = "signoff/orthosie.limits.toml"
name    = "orthosie-alarm"
design  = "designs/orthosie_alarm.json"

# The patched sources, the resynthesized netlist and the changed layout lie
# in the build folder's alarm copy. The start of the change is the routed
# release 1.1 top that make rebuilds from the frozen scripts.
[vars]
top_build   = "build"
slice_views = "build/flow_slice"

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

[files]
synth = "$top_build/alarm/synth_top/orthosie.v"
def   = "$top_build/alarm/eco/orthosie_alarm.def"
gds   = "$top_build/alarm/eco/orthosie_alarm.gds"

# ---------------------------------------------------------------------------
# Bench
# ---------------------------------------------------------------------------

# A design description takes twelve runs, and the copy has seventeen. These
# five release 1.1 runs count here for coverage and mutants, and every
# run of the copy passes in both simulators and at one lane by make.
[[extra_bench]]
top      = "orthosie_tb"
files    = ["build/alarm/src/tb/orthosie_tb.sv"]
plusargs = [
  "+test=idle +cases=build/alarm/src/tests/cases",
  "+test=priming +cases=build/alarm/src/tests/cases",
  "+test=floor +cases=build/alarm/src/tests/cases",
  "+test=reset_cube +cases=build/alarm/src/tests/cases",
  "+test=wake +cases=build/alarm/src/tests/cases",
]

# ---------------------------------------------------------------------------
# Change against release 1.1
# ---------------------------------------------------------------------------

# Only the ECO's own cells may differ from the routed release 1.1 top. The
# 133 new flops join the clock trees of the gates of their groups, which the
# clock tree keep counts as added sinks. Four gates are removed: _09687_
# drove the status records' gate enable and _10437_ to _10439_ the input of
# msk_data[38], and the patched cones of both left them driving nothing.
[frozen]
start  = "$top_build/flow_top/orthosie_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = [
  "u_input.staged_alarm_limit*", "u_input.beat_limit*", "u_merge.limit_line*", "u_merge.chirp_limit*",
  "u_merge.end_limit*", "u_mask.current_alarm*", "u_mask.pending_alarm*", "u_mask.alarm_to_pending*",
  "_09687_", "_10437_", "_10438_", "_10439_",
]
reason = "the alarm's 133 new flops join existing clock gates, and four gates whose cones the patch replaced drive nothing"

# Bounds set from the patched top's synthesized size before the first ECO
# run. Synthesis gave 498 cells more than release 1.1, 133 of them flops.
# The compare's cone reaches back to the counter registers, so the ECO
# copies the counters' next-state logic beside the frozen one (about 200
# cells), and the 90 flop-to-flop stages of the limit line may each need a
# hold cell. Frozen cells are held, so none is resized or moved. New nets
# and the frozen nets that gain a pin come to about 1,100, and detailed
# routing also reroutes neighbours in the changed regions.
[[goal]]
figure = "cells_added"
max    = 1000

[[goal]]
figure = "cells_removed"
max    = 20

[[goal]]
figure = "cells_resized"
max    = 20

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3000

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/orthosie_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orthosie_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The slice is hardened once and placed four times. Its power at the top
# is that of its own run. Its views are those that the slice flow writes
# into build/flow_slice.
[[macro]]
name = "orthosie_slice"
lef  = "$slice_views/orthosie_slice.lef"
gds  = "$slice_views/orthosie_slice.gds"
lib  = { slow = "$slice_views/orthosie_slice_ss.lib", typical = "$slice_views/orthosie_slice_tt.lib", fast = "$slice_views/orthosie_slice_ff.lib" }

# ---------------------------------------------------------------------------
# Scan and resets
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the top's chains 16 to 19 are swapped and stitched after placement"

# Each reset port clears both stages of its synchronizer asynchronously
# and is released through them into its own domain.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_sync.stage1", "u_core_sync.stage2"]
modes  = ["func"]
reason = "asynchronous core reset, released through the two-flop synchronizer of core_clk"

[[crossing]]
scheme = "reset"
from   = ["cube_rst_n"]
to     = ["u_cube_sync.stage1", "u_cube_sync.stage2"]
modes  = ["func"]
reason = "asynchronous cube reset, released through the two-flop synchronizer of cube_clk"

[[crossing]]
scheme = "static"
from   = ["core_rst_n", "cube_rst_n"]
modes  = ["shift"]
reason = "both resets are held inactive while the chains shift"

# ---------------------------------------------------------------------------
# Supply
# ---------------------------------------------------------------------------

# Bumps on one 50 um array, centred on the die, VDD and VSS alternating.
# Each bump feeds points 2 um apart along the M9 straps of its own rail
# under its 16 um pad. The points are written by the drop estimate of the
# floorplan. Full load is the workload run from the second chirp's first
# cleaned beat to the run's last cleaned beat, as in the slice's own run.
[power]
mode     = "func"
workload = "test=workload,cases=cases"
from_ns  = "full_load_start_ns"
to_ns    = "full_load_end_ns"
sources.VDD = [
  ["M9", 19.864, 24.515], ["M9", 19.864, 26.515], ["M9", 19.864, 28.515], ["M9", 19.864, 30.515],
  ["M9", 19.864, 32.515], ["M9", 19.864, 34.515], ["M9", 19.864, 36.515], ["M9", 19.864, 38.515],
  ["M9", 13.864, 24.515], ["M9", 13.864, 26.515], ["M9", 13.864, 28.515], ["M9", 13.864, 30.515],
  ["M9", 13.864, 32.515], ["M9", 13.864, 34.515], ["M9", 13.864, 36.515], ["M9", 13.864, 38.515],
  ["M9", 19.864, 124.515], ["M9", 19.864, 126.515], ["M9", 19.864, 128.515], ["M9", 19.864, 130.515],
  ["M9", 19.864, 132.515], ["M9", 19.864, 134.515], ["M9", 19.864, 136.515], ["M9", 19.864, 138.515],
  ["M9", 13.864, 124.515], ["M9", 13.864, 126.515], ["M9", 13.864, 128.515], ["M9", 13.864, 130.515],
  ["M9", 13.864, 132.515], ["M9", 13.864, 134.515], ["M9", 13.864, 136.515], ["M9", 13.864, 138.515],
  ["M9", 67.864, 74.515], ["M9", 67.864, 76.515], ["M9", 67.864, 78.515], ["M9", 67.864, 80.515],
  ["M9", 67.864, 82.515], ["M9", 67.864, 84.515], ["M9", 67.864, 86.515], ["M9", 67.864, 88.515],
  ["M9", 61.864, 74.515], ["M9", 61.864, 76.515], ["M9", 61.864, 78.515], ["M9", 61.864, 80.515],
  ["M9", 61.864, 82.515], ["M9", 61.864, 84.515], ["M9", 61.864, 86.515], ["M9", 61.864, 88.515],
  ["M9", 67.864, 174.515], ["M9", 67.864, 176.515], ["M9", 67.864, 178.515], ["M9", 67.864, 180.515],
  ["M9", 67.864, 182.515], ["M9", 67.864, 184.515], ["M9", 67.864, 186.515], ["M9", 67.864, 188.515],
  ["M9", 61.864, 174.515], ["M9", 61.864, 176.515], ["M9", 61.864, 178.515], ["M9", 61.864, 180.515],
  ["M9", 61.864, 182.515], ["M9", 61.864, 184.515], ["M9", 61.864, 186.515], ["M9", 61.864, 188.515],
  ["M9", 121.864, 24.515], ["M9", 121.864, 26.515], ["M9", 121.864, 28.515], ["M9", 121.864, 30.515],
  ["M9", 121.864, 32.515], ["M9", 121.864, 34.515], ["M9", 121.864, 36.515], ["M9", 121.864, 38.515],
  ["M9", 115.864, 24.515], ["M9", 115.864, 26.515], ["M9", 115.864, 28.515], ["M9", 115.864, 30.515],
  ["M9", 115.864, 32.515], ["M9", 115.864, 34.515], ["M9", 115.864, 36.515], ["M9", 115.864, 38.515],
  ["M9", 109.864, 24.515], ["M9", 109.864, 26.515], ["M9", 109.864, 28.515], ["M9", 109.864, 30.515],
  ["M9", 109.864, 32.515], ["M9", 109.864, 34.515], ["M9", 109.864, 36.515], ["M9", 109.864, 38.515],
  ["M9", 121.864, 124.515], ["M9", 121.864, 126.515], ["M9", 121.864, 128.515], ["M9", 121.864, 130.515],
  ["M9", 121.864, 132.515], ["M9", 121.864, 134.515], ["M9", 121.864, 136.515], ["M9", 121.864, 138.515],
  ["M9", 115.864, 124.515], ["M9", 115.864, 126.515], ["M9", 115.864, 128.515], ["M9", 115.864, 130.515],
  ["M9", 115.864, 132.515], ["M9", 115.864, 134.515], ["M9", 115.864, 136.515], ["M9", 115.864, 138.515],
  ["M9", 109.864, 124.515], ["M9", 109.864, 126.515], ["M9", 109.864, 128.515], ["M9", 109.864, 130.515],
  ["M9", 109.864, 132.515], ["M9", 109.864, 134.515], ["M9", 109.864, 136.515], ["M9", 109.864, 138.515],
  ["M9", 169.864, 74.515], ["M9", 169.864, 76.515], ["M9", 169.864, 78.515], ["M9", 169.864, 80.515],
  ["M9", 169.864, 82.515], ["M9", 169.864, 84.515], ["M9", 169.864, 86.515], ["M9", 169.864, 88.515],
  ["M9", 163.864, 74.515], ["M9", 163.864, 76.515], ["M9", 163.864, 78.515], ["M9", 163.864, 80.515],
  ["M9", 163.864, 82.515], ["M9", 163.864, 84.515], ["M9", 163.864, 86.515], ["M9", 163.864, 88.515],
  ["M9", 169.864, 174.515], ["M9", 169.864, 176.515], ["M9", 169.864, 178.515], ["M9", 169.864, 180.515],
  ["M9", 169.864, 182.515], ["M9", 169.864, 184.515], ["M9", 169.864, 186.515], ["M9", 169.864, 188.515],
  ["M9", 163.864, 174.515], ["M9", 163.864, 176.515], ["M9", 163.864, 178.515], ["M9", 163.864, 180.515],
  ["M9", 163.864, 182.515], ["M9", 163.864, 184.515], ["M9", 163.864, 186.515], ["M9", 163.864, 188.515],
  ["M9", 217.864, 24.515], ["M9", 217.864, 26.515], ["M9", 217.864, 28.515], ["M9", 217.864, 30.515],
  ["M9", 217.864, 32.515], ["M9", 217.864, 34.515], ["M9", 217.864, 36.515], ["M9", 217.864, 38.515],
  ["M9", 211.864, 24.515], ["M9", 211.864, 26.515], ["M9", 211.864, 28.515], ["M9", 211.864, 30.515],
  ["M9", 211.864, 32.515], ["M9", 211.864, 34.515], ["M9", 211.864, 36.515], ["M9", 211.864, 38.515],
  ["M9", 217.864, 124.515], ["M9", 217.864, 126.515], ["M9", 217.864, 128.515], ["M9", 217.864, 130.515],
  ["M9", 217.864, 132.515], ["M9", 217.864, 134.515], ["M9", 217.864, 136.515], ["M9", 217.864, 138.515],
  ["M9", 211.864, 124.515], ["M9", 211.864, 126.515], ["M9", 211.864, 128.515], ["M9", 211.864, 130.515],
  ["M9", 211.864, 132.515], ["M9", 211.864, 134.515], ["M9", 211.864, 136.515], ["M9", 211.864, 138.515],
  ["M9", 271.864, 74.515], ["M9", 271.864, 76.515], ["M9", 271.864, 78.515], ["M9", 271.864, 80.515],
  ["M9", 271.864, 82.515], ["M9", 271.864, 84.515], ["M9", 271.864, 86.515], ["M9", 271.864, 88.515],
  ["M9", 265.864, 74.515], ["M9", 265.864, 76.515], ["M9", 265.864, 78.515], ["M9", 265.864, 80.515],
  ["M9", 265.864, 82.515], ["M9", 265.864, 84.515], ["M9", 265.864, 86.515], ["M9", 265.864, 88.515],
  ["M9", 259.864, 74.515], ["M9", 259.864, 76.515], ["M9", 259.864, 78.515], ["M9", 259.864, 80.515],
  ["M9", 259.864, 82.515], ["M9", 259.864, 84.515], ["M9", 259.864, 86.515], ["M9", 259.864, 88.515],
  ["M9", 271.864, 174.515], ["M9", 271.864, 176.515], ["M9", 271.864, 178.515], ["M9", 271.864, 180.515],
  ["M9", 271.864, 182.515], ["M9", 271.864, 184.515], ["M9", 271.864, 186.515], ["M9", 271.864, 188.515],
  ["M9", 265.864, 174.515], ["M9", 265.864, 176.515], ["M9", 265.864, 178.515], ["M9", 265.864, 180.515],
  ["M9", 265.864, 182.515], ["M9", 265.864, 184.515], ["M9", 265.864, 186.515], ["M9", 265.864, 188.515],
  ["M9", 259.864, 174.515], ["M9", 259.864, 176.515], ["M9", 259.864, 178.515], ["M9", 259.864, 180.515],
  ["M9", 259.864, 182.515], ["M9", 259.864, 184.515], ["M9", 259.864, 186.515], ["M9", 259.864, 188.515],
  ["M9", 319.864, 24.515], ["M9", 319.864, 26.515], ["M9", 319.864, 28.515], ["M9", 319.864, 30.515],
  ["M9", 319.864, 32.515], ["M9", 319.864, 34.515], ["M9", 319.864, 36.515], ["M9", 319.864, 38.515],
  ["M9", 313.864, 24.515], ["M9", 313.864, 26.515], ["M9", 313.864, 28.515], ["M9", 313.864, 30.515],
  ["M9", 313.864, 32.515], ["M9", 313.864, 34.515], ["M9", 313.864, 36.515], ["M9", 313.864, 38.515],
  ["M9", 319.864, 124.515], ["M9", 319.864, 126.515], ["M9", 319.864, 128.515], ["M9", 319.864, 130.515],
  ["M9", 319.864, 132.515], ["M9", 319.864, 134.515], ["M9", 319.864, 136.515], ["M9", 319.864, 138.515],
  ["M9", 313.864, 124.515], ["M9", 313.864, 126.515], ["M9", 313.864, 128.515], ["M9", 313.864, 130.515],
  ["M9", 313.864, 132.515], ["M9", 313.864, 134.515], ["M9", 313.864, 136.515], ["M9", 313.864, 138.515],
  ["M9", 367.864, 74.515], ["M9", 367.864, 76.515], ["M9", 367.864, 78.515], ["M9", 367.864, 80.515],
  ["M9", 367.864, 82.515], ["M9", 367.864, 84.515], ["M9", 367.864, 86.515], ["M9", 367.864, 88.515],
  ["M9", 361.864, 74.515], ["M9", 361.864, 76.515], ["M9", 361.864, 78.515], ["M9", 361.864, 80.515],
  ["M9", 361.864, 82.515], ["M9", 361.864, 84.515], ["M9", 361.864, 86.515], ["M9", 361.864, 88.515],
  ["M9", 367.864, 174.515], ["M9", 367.864, 176.515], ["M9", 367.864, 178.515], ["M9", 367.864, 180.515],
  ["M9", 367.864, 182.515], ["M9", 367.864, 184.515], ["M9", 367.864, 186.515], ["M9", 367.864, 188.515],
  ["M9", 361.864, 174.515], ["M9", 361.864, 176.515], ["M9", 361.864, 178.515], ["M9", 361.864, 180.515],
  ["M9", 361.864, 182.515], ["M9", 361.864, 184.515], ["M9", 361.864, 186.515], ["M9", 361.864, 188.515],
  ["M9", 421.864, 24.515], ["M9", 421.864, 26.515], ["M9", 421.864, 28.515], ["M9", 421.864, 30.515],
  ["M9", 421.864, 32.515], ["M9", 421.864, 34.515], ["M9", 421.864, 36.515], ["M9", 421.864, 38.515],
  ["M9", 415.864, 24.515], ["M9", 415.864, 26.515], ["M9", 415.864, 28.515], ["M9", 415.864, 30.515],
  ["M9", 415.864, 32.515], ["M9", 415.864, 34.515], ["M9", 415.864, 36.515], ["M9", 415.864, 38.515],
  ["M9", 409.864, 24.515], ["M9", 409.864, 26.515], ["M9", 409.864, 28.515], ["M9", 409.864, 30.515],
  ["M9", 409.864, 32.515], ["M9", 409.864, 34.515], ["M9", 409.864, 36.515], ["M9", 409.864, 38.515],
  ["M9", 421.864, 124.515], ["M9", 421.864, 126.515], ["M9", 421.864, 128.515], ["M9", 421.864, 130.515],
  ["M9", 421.864, 132.515], ["M9", 421.864, 134.515], ["M9", 421.864, 136.515], ["M9", 421.864, 138.515],
  ["M9", 415.864, 124.515], ["M9", 415.864, 126.515], ["M9", 415.864, 128.515], ["M9", 415.864, 130.515],
  ["M9", 415.864, 132.515], ["M9", 415.864, 134.515], ["M9", 415.864, 136.515], ["M9", 415.864, 138.515],
  ["M9", 409.864, 124.515], ["M9", 409.864, 126.515], ["M9", 409.864, 128.515], ["M9", 409.864, 130.515],
  ["M9", 409.864, 132.515], ["M9", 409.864, 134.515], ["M9", 409.864, 136.515], ["M9", 409.864, 138.515],
  ["M9", 469.864, 74.515], ["M9", 469.864, 76.515], ["M9", 469.864, 78.515], ["M9", 469.864, 80.515],
  ["M9", 469.864, 82.515], ["M9", 469.864, 84.515], ["M9", 469.864, 86.515], ["M9", 469.864, 88.515],
  ["M9", 463.864, 74.515], ["M9", 463.864, 76.515], ["M9", 463.864, 78.515], ["M9", 463.864, 80.515],
  ["M9", 463.864, 82.515], ["M9", 463.864, 84.515], ["M9", 463.864, 86.515], ["M9", 463.864, 88.515],
  ["M9", 469.864, 174.515], ["M9", 469.864, 176.515], ["M9", 469.864, 178.515], ["M9", 469.864, 180.515],
  ["M9", 469.864, 182.515], ["M9", 469.864, 184.515], ["M9", 469.864, 186.515], ["M9", 469.864, 188.515],
  ["M9", 463.864, 174.515], ["M9", 463.864, 176.515], ["M9", 463.864, 178.515], ["M9", 463.864, 180.515],
  ["M9", 463.864, 182.515], ["M9", 463.864, 184.515], ["M9", 463.864, 186.515], ["M9", 463.864, 188.515],
  ["M9", 517.864, 24.515], ["M9", 517.864, 26.515], ["M9", 517.864, 28.515], ["M9", 517.864, 30.515],
  ["M9", 517.864, 32.515], ["M9", 517.864, 34.515], ["M9", 517.864, 36.515], ["M9", 517.864, 38.515],
  ["M9", 511.864, 24.515], ["M9", 511.864, 26.515], ["M9", 511.864, 28.515], ["M9", 511.864, 30.515],
  ["M9", 511.864, 32.515], ["M9", 511.864, 34.515], ["M9", 511.864, 36.515], ["M9", 511.864, 38.515],
  ["M9", 517.864, 124.515], ["M9", 517.864, 126.515], ["M9", 517.864, 128.515], ["M9", 517.864, 130.515],
  ["M9", 517.864, 132.515], ["M9", 517.864, 134.515], ["M9", 517.864, 136.515], ["M9", 517.864, 138.515],
  ["M9", 511.864, 124.515], ["M9", 511.864, 126.515], ["M9", 511.864, 128.515], ["M9", 511.864, 130.515],
  ["M9", 511.864, 132.515], ["M9", 511.864, 134.515], ["M9", 511.864, 136.515], ["M9", 511.864, 138.515],
]
sources.VSS = [
  ["M9", 22.864, 74.515], ["M9", 22.864, 76.515], ["M9", 22.864, 78.515], ["M9", 22.864, 80.515],
  ["M9", 22.864, 82.515], ["M9", 22.864, 84.515], ["M9", 22.864, 86.515], ["M9", 22.864, 88.515],
  ["M9", 16.864, 74.515], ["M9", 16.864, 76.515], ["M9", 16.864, 78.515], ["M9", 16.864, 80.515],
  ["M9", 16.864, 82.515], ["M9", 16.864, 84.515], ["M9", 16.864, 86.515], ["M9", 16.864, 88.515],
  ["M9", 10.864, 74.515], ["M9", 10.864, 76.515], ["M9", 10.864, 78.515], ["M9", 10.864, 80.515],
  ["M9", 10.864, 82.515], ["M9", 10.864, 84.515], ["M9", 10.864, 86.515], ["M9", 10.864, 88.515],
  ["M9", 22.864, 174.515], ["M9", 22.864, 176.515], ["M9", 22.864, 178.515], ["M9", 22.864, 180.515],
  ["M9", 22.864, 182.515], ["M9", 22.864, 184.515], ["M9", 22.864, 186.515], ["M9", 22.864, 188.515],
  ["M9", 16.864, 174.515], ["M9", 16.864, 176.515], ["M9", 16.864, 178.515], ["M9", 16.864, 180.515],
  ["M9", 16.864, 182.515], ["M9", 16.864, 184.515], ["M9", 16.864, 186.515], ["M9", 16.864, 188.515],
  ["M9", 10.864, 174.515], ["M9", 10.864, 176.515], ["M9", 10.864, 178.515], ["M9", 10.864, 180.515],
  ["M9", 10.864, 182.515], ["M9", 10.864, 184.515], ["M9", 10.864, 186.515], ["M9", 10.864, 188.515],
  ["M9", 70.864, 24.515], ["M9", 70.864, 26.515], ["M9", 70.864, 28.515], ["M9", 70.864, 30.515],
  ["M9", 70.864, 32.515], ["M9", 70.864, 34.515], ["M9", 70.864, 36.515], ["M9", 70.864, 38.515],
  ["M9", 64.864, 24.515], ["M9", 64.864, 26.515], ["M9", 64.864, 28.515], ["M9", 64.864, 30.515],
  ["M9", 64.864, 32.515], ["M9", 64.864, 34.515], ["M9", 64.864, 36.515], ["M9", 64.864, 38.515],
  ["M9", 70.864, 124.515], ["M9", 70.864, 126.515], ["M9", 70.864, 128.515], ["M9", 70.864, 130.515],
  ["M9", 70.864, 132.515], ["M9", 70.864, 134.515], ["M9", 70.864, 136.515], ["M9", 70.864, 138.515],
  ["M9", 64.864, 124.515], ["M9", 64.864, 126.515], ["M9", 64.864, 128.515], ["M9", 64.864, 130.515],
  ["M9", 64.864, 132.515], ["M9", 64.864, 134.515], ["M9", 64.864, 136.515], ["M9", 64.864, 138.515],
  ["M9", 118.864, 74.515], ["M9", 118.864, 76.515], ["M9", 118.864, 78.515], ["M9", 118.864, 80.515],
  ["M9", 118.864, 82.515], ["M9", 118.864, 84.515], ["M9", 118.864, 86.515], ["M9", 118.864, 88.515],
  ["M9", 112.864, 74.515], ["M9", 112.864, 76.515], ["M9", 112.864, 78.515], ["M9", 112.864, 80.515],
  ["M9", 112.864, 82.515], ["M9", 112.864, 84.515], ["M9", 112.864, 86.515], ["M9", 112.864, 88.515],
  ["M9", 118.864, 174.515], ["M9", 118.864, 176.515], ["M9", 118.864, 178.515], ["M9", 118.864, 180.515],
  ["M9", 118.864, 182.515], ["M9", 118.864, 184.515], ["M9", 118.864, 186.515], ["M9", 118.864, 188.515],
  ["M9", 112.864, 174.515], ["M9", 112.864, 176.515], ["M9", 112.864, 178.515], ["M9", 112.864, 180.515],
  ["M9", 112.864, 182.515], ["M9", 112.864, 184.515], ["M9", 112.864, 186.515], ["M9", 112.864, 188.515],
  ["M9", 172.864, 24.515], ["M9", 172.864, 26.515], ["M9", 172.864, 28.515], ["M9", 172.864, 30.515],
  ["M9", 172.864, 32.515], ["M9", 172.864, 34.515], ["M9", 172.864, 36.515], ["M9", 172.864, 38.515],
  ["M9", 166.864, 24.515], ["M9", 166.864, 26.515], ["M9", 166.864, 28.515], ["M9", 166.864, 30.515],
  ["M9", 166.864, 32.515], ["M9", 166.864, 34.515], ["M9", 166.864, 36.515], ["M9", 166.864, 38.515],
  ["M9", 160.864, 24.515], ["M9", 160.864, 26.515], ["M9", 160.864, 28.515], ["M9", 160.864, 30.515],
  ["M9", 160.864, 32.515], ["M9", 160.864, 34.515], ["M9", 160.864, 36.515], ["M9", 160.864, 38.515],
  ["M9", 172.864, 124.515], ["M9", 172.864, 126.515], ["M9", 172.864, 128.515], ["M9", 172.864, 130.515],
  ["M9", 172.864, 132.515], ["M9", 172.864, 134.515], ["M9", 172.864, 136.515], ["M9", 172.864, 138.515],
  ["M9", 166.864, 124.515], ["M9", 166.864, 126.515], ["M9", 166.864, 128.515], ["M9", 166.864, 130.515],
  ["M9", 166.864, 132.515], ["M9", 166.864, 134.515], ["M9", 166.864, 136.515], ["M9", 166.864, 138.515],
  ["M9", 160.864, 124.515], ["M9", 160.864, 126.515], ["M9", 160.864, 128.515], ["M9", 160.864, 130.515],
  ["M9", 160.864, 132.515], ["M9", 160.864, 134.515], ["M9", 160.864, 136.515], ["M9", 160.864, 138.515],
  ["M9", 220.864, 74.515], ["M9", 220.864, 76.515], ["M9", 220.864, 78.515], ["M9", 220.864, 80.515],
  ["M9", 220.864, 82.515], ["M9", 220.864, 84.515], ["M9", 220.864, 86.515], ["M9", 220.864, 88.515],
  ["M9", 214.864, 74.515], ["M9", 214.864, 76.515], ["M9", 214.864, 78.515], ["M9", 214.864, 80.515],
  ["M9", 214.864, 82.515], ["M9", 214.864, 84.515], ["M9", 214.864, 86.515], ["M9", 214.864, 88.515],
  ["M9", 220.864, 174.515], ["M9", 220.864, 176.515], ["M9", 220.864, 178.515], ["M9", 220.864, 180.515],
  ["M9", 220.864, 182.515], ["M9", 220.864, 184.515], ["M9", 220.864, 186.515], ["M9", 220.864, 188.515],
  ["M9", 214.864, 174.515], ["M9", 214.864, 176.515], ["M9", 214.864, 178.515], ["M9", 214.864, 180.515],
  ["M9", 214.864, 182.515], ["M9", 214.864, 184.515], ["M9", 214.864, 186.515], ["M9", 214.864, 188.515],
  ["M9", 268.864, 24.515], ["M9", 268.864, 26.515], ["M9", 268.864, 28.515], ["M9", 268.864, 30.515],
  ["M9", 268.864, 32.515], ["M9", 268.864, 34.515], ["M9", 268.864, 36.515], ["M9", 268.864, 38.515],
  ["M9", 262.864, 24.515], ["M9", 262.864, 26.515], ["M9", 262.864, 28.515], ["M9", 262.864, 30.515],
  ["M9", 262.864, 32.515], ["M9", 262.864, 34.515], ["M9", 262.864, 36.515], ["M9", 262.864, 38.515],
  ["M9", 268.864, 124.515], ["M9", 268.864, 126.515], ["M9", 268.864, 128.515], ["M9", 268.864, 130.515],
  ["M9", 268.864, 132.515], ["M9", 268.864, 134.515], ["M9", 268.864, 136.515], ["M9", 268.864, 138.515],
  ["M9", 262.864, 124.515], ["M9", 262.864, 126.515], ["M9", 262.864, 128.515], ["M9", 262.864, 130.515],
  ["M9", 262.864, 132.515], ["M9", 262.864, 134.515], ["M9", 262.864, 136.515], ["M9", 262.864, 138.515],
  ["M9", 322.864, 74.515], ["M9", 322.864, 76.515], ["M9", 322.864, 78.515], ["M9", 322.864, 80.515],
  ["M9", 322.864, 82.515], ["M9", 322.864, 84.515], ["M9", 322.864, 86.515], ["M9", 322.864, 88.515],
  ["M9", 316.864, 74.515], ["M9", 316.864, 76.515], ["M9", 316.864, 78.515], ["M9", 316.864, 80.515],
  ["M9", 316.864, 82.515], ["M9", 316.864, 84.515], ["M9", 316.864, 86.515], ["M9", 316.864, 88.515],
  ["M9", 310.864, 74.515], ["M9", 310.864, 76.515], ["M9", 310.864, 78.515], ["M9", 310.864, 80.515],
  ["M9", 310.864, 82.515], ["M9", 310.864, 84.515], ["M9", 310.864, 86.515], ["M9", 310.864, 88.515],
  ["M9", 322.864, 174.515], ["M9", 322.864, 176.515], ["M9", 322.864, 178.515], ["M9", 322.864, 180.515],
  ["M9", 322.864, 182.515], ["M9", 322.864, 184.515], ["M9", 322.864, 186.515], ["M9", 322.864, 188.515],
  ["M9", 316.864, 174.515], ["M9", 316.864, 176.515], ["M9", 316.864, 178.515], ["M9", 316.864, 180.515],
  ["M9", 316.864, 182.515], ["M9", 316.864, 184.515], ["M9", 316.864, 186.515], ["M9", 316.864, 188.515],
  ["M9", 310.864, 174.515], ["M9", 310.864, 176.515], ["M9", 310.864, 178.515], ["M9", 310.864, 180.515],
  ["M9", 310.864, 182.515], ["M9", 310.864, 184.515], ["M9", 310.864, 186.515], ["M9", 310.864, 188.515],
  ["M9", 370.864, 24.515], ["M9", 370.864, 26.515], ["M9", 370.864, 28.515], ["M9", 370.864, 30.515],
  ["M9", 370.864, 32.515], ["M9", 370.864, 34.515], ["M9", 370.864, 36.515], ["M9", 370.864, 38.515],
  ["M9", 364.864, 24.515], ["M9", 364.864, 26.515], ["M9", 364.864, 28.515], ["M9", 364.864, 30.515],
  ["M9", 364.864, 32.515], ["M9", 364.864, 34.515], ["M9", 364.864, 36.515], ["M9", 364.864, 38.515],
  ["M9", 370.864, 124.515], ["M9", 370.864, 126.515], ["M9", 370.864, 128.515], ["M9", 370.864, 130.515],
  ["M9", 370.864, 132.515], ["M9", 370.864, 134.515], ["M9", 370.864, 136.515], ["M9", 370.864, 138.515],
  ["M9", 364.864, 124.515], ["M9", 364.864, 126.515], ["M9", 364.864, 128.515], ["M9", 364.864, 130.515],
  ["M9", 364.864, 132.515], ["M9", 364.864, 134.515], ["M9", 364.864, 136.515], ["M9", 364.864, 138.515],
  ["M9", 418.864, 74.515], ["M9", 418.864, 76.515], ["M9", 418.864, 78.515], ["M9", 418.864, 80.515],
  ["M9", 418.864, 82.515], ["M9", 418.864, 84.515], ["M9", 418.864, 86.515], ["M9", 418.864, 88.515],
  ["M9", 412.864, 74.515], ["M9", 412.864, 76.515], ["M9", 412.864, 78.515], ["M9", 412.864, 80.515],
  ["M9", 412.864, 82.515], ["M9", 412.864, 84.515], ["M9", 412.864, 86.515], ["M9", 412.864, 88.515],
  ["M9", 418.864, 174.515], ["M9", 418.864, 176.515], ["M9", 418.864, 178.515], ["M9", 418.864, 180.515],
  ["M9", 418.864, 182.515], ["M9", 418.864, 184.515], ["M9", 418.864, 186.515], ["M9", 418.864, 188.515],
  ["M9", 412.864, 174.515], ["M9", 412.864, 176.515], ["M9", 412.864, 178.515], ["M9", 412.864, 180.515],
  ["M9", 412.864, 182.515], ["M9", 412.864, 184.515], ["M9", 412.864, 186.515], ["M9", 412.864, 188.515],
  ["M9", 472.864, 24.515], ["M9", 472.864, 26.515], ["M9", 472.864, 28.515], ["M9", 472.864, 30.515],
  ["M9", 472.864, 32.515], ["M9", 472.864, 34.515], ["M9", 472.864, 36.515], ["M9", 472.864, 38.515],
  ["M9", 466.864, 24.515], ["M9", 466.864, 26.515], ["M9", 466.864, 28.515], ["M9", 466.864, 30.515],
  ["M9", 466.864, 32.515], ["M9", 466.864, 34.515], ["M9", 466.864, 36.515], ["M9", 466.864, 38.515],
  ["M9", 460.864, 24.515], ["M9", 460.864, 26.515], ["M9", 460.864, 28.515], ["M9", 460.864, 30.515],
  ["M9", 460.864, 32.515], ["M9", 460.864, 34.515], ["M9", 460.864, 36.515], ["M9", 460.864, 38.515],
  ["M9", 472.864, 124.515], ["M9", 472.864, 126.515], ["M9", 472.864, 128.515], ["M9", 472.864, 130.515],
  ["M9", 472.864, 132.515], ["M9", 472.864, 134.515], ["M9", 472.864, 136.515], ["M9", 472.864, 138.515],
  ["M9", 466.864, 124.515], ["M9", 466.864, 126.515], ["M9", 466.864, 128.515], ["M9", 466.864, 130.515],
  ["M9", 466.864, 132.515], ["M9", 466.864, 134.515], ["M9", 466.864, 136.515], ["M9", 466.864, 138.515],
  ["M9", 460.864, 124.515], ["M9", 460.864, 126.515], ["M9", 460.864, 128.515], ["M9", 460.864, 130.515],
  ["M9", 460.864, 132.515], ["M9", 460.864, 134.515], ["M9", 460.864, 136.515], ["M9", 460.864, 138.515],
  ["M9", 520.864, 74.515], ["M9", 520.864, 76.515], ["M9", 520.864, 78.515], ["M9", 520.864, 80.515],
  ["M9", 520.864, 82.515], ["M9", 520.864, 84.515], ["M9", 520.864, 86.515], ["M9", 520.864, 88.515],
  ["M9", 514.864, 74.515], ["M9", 514.864, 76.515], ["M9", 514.864, 78.515], ["M9", 514.864, 80.515],
  ["M9", 514.864, 82.515], ["M9", 514.864, 84.515], ["M9", 514.864, 86.515], ["M9", 514.864, 88.515],
  ["M9", 520.864, 174.515], ["M9", 520.864, 176.515], ["M9", 520.864, 178.515], ["M9", 520.864, 180.515],
  ["M9", 520.864, 182.515], ["M9", 520.864, 184.515], ["M9", 520.864, 186.515], ["M9", 520.864, 188.515],
  ["M9", 514.864, 174.515], ["M9", 514.864, 176.515], ["M9", 514.864, 178.515], ["M9", 514.864, 180.515],
  ["M9", 514.864, 182.515], ["M9", 514.864, 184.515], ["M9", 514.864, 186.515], ["M9", 514.864, 188.515],
]

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# Each patch puts back one fault of the change's review in the patched copy.

[[fault]]
patch = "eco/alarm/faults/a1_compare_at_chirp_end.patch"
fails = "bench"

[[fault]]
patch = "eco/alarm/faults/a2_alarm_behind_readout_gate.patch"
fails = "bench"
