# ===========================================================================
# slice.toml : orthosie_slice sign-off configuration
# ===========================================================================

include = "signoff/slice.limits.toml"
design = "designs/slice.json"

# The flow's copy of the synthesis netlist, and the routed slice
[files]
synth = "build/flow_slice/results/asap7/slice/base/1_2_yosys.v"
def   = "build/flow_slice/results/asap7/slice/base/6_final.def"
gds   = "build/flow_slice/orthosie_slice.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/slice_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# The top's mask macro, which the top-level testbench needs around the slice
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Every slice port meets a register of the top's distribution or merge
# stage within one core cycle, and the slice registers every port at its
# own boundary. The top's side of such a path is a register, up to about
# 180 um of wire between the strip and the slice's south edge, and its
# repeaters. 350 ps of the 1,000 ps period is left to the top each way,
# which covers that path at the slow corner with margin for the clock skew
# between the two levels. The slice's own side is a pin, its wire and one
# register, which needs far less than the 650 ps that remain.
#
# The first matching entry binds, so the scan ports come first. They run
# through the top straight to its own scan pins, which have 500 ps, and
# the top's wire between the two takes up to 150 ps more.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.020, 0.650]
output_ns = [0.0, 0.650]

# Every other slice port. An input changes no earlier than 40 ps after the
# mean clock arrival, because it comes from a top register through at
# least 40 um of wire.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.040, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.020, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.040, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ---------------------------------------------------------------------------
# Power and drop
# ---------------------------------------------------------------------------
# Full load is the workload run from the second chirp's first cleaned beat
# to the run's last cleaned beat. The slice is fed at its own M5 strap pins.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "full_load_start_ns"
to_ns    = "full_load_end_ns"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
