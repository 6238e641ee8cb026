# ----------------------------------------------------------------------
# dmu_slice.toml       Slice partition sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/dmu_slice.limits.toml"
design  = "designs/dmu_slice.json"

# The layout run that is judged, and its build folder: -D run=NAME -D build=DIR for others
[vars]
run   = "route11"
build = "build"

[files]
synth = "$build/dmu_slice/results/asap7/dmu_slice/$run/1_2_yosys.v"
def   = "$build/dmu_slice/results/asap7/dmu_slice/$run/6_final.def"
gds   = "$build/dmu_slice/results/asap7/dmu_slice/$run/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dmu_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dmu_slice/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/dmu_slice/bist.sdc"]

[[mode]]
name = "tap"
sdc  = ["constraints/dmu_slice/tap.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The scan outputs launch from lockup latches on the falling edge, so in
# shift and tap the half cycle that is left is split again: a quarter
# period for the top's wires to its next chain register.
[[timing.port]]
name       = "scan_out*"
modes      = ["shift", "tap"]
output_pct = [0.0, 25.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# Every slice port faces a register of the top across a channel. The cycle
# is split in half in every mode: the slice's register and pin buffer take
# one half, the top's register and the channel's wires the other.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
lib   = { typical = "$build/macros/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lib   = { typical = "$build/macros/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched by placement"

[[allow]]
what   = "unread_input"
names  = ["job_desc[10]", "job_desc[11]", "job_desc[12]", "job_desc[13]", "job_desc[14]", "job_desc[15]",
          "job_desc[24]", "job_desc[25]", "job_desc[26]", "job_desc[27]", "job_desc[28]", "job_desc[29]",
          "job_desc[30]", "job_desc[31]"]
reason = "the descriptor's reserved bits and its drain tag, which only the top's NoC drain reads"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the slice has no test-mode logic of its own: its reset bypass is in the top and its clock gates take scan_en; the port serves the case analysis of its modes"

[[allow]]
what   = "latch"
names  = ["scan_lockup*"]
reason = "lockup latches ahead of the scan outputs, where the top's clock tree takes over"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The slice runs inside the top's workload and is fed over its M6 pins.
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
