# ----------------------------------------------------------------------
# dmu.toml             DMU top sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/dmu.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/dmu/synth/dmu.v"
def   = "build/dmu/results/asap7/dmu/base/6_final.def"
gds   = "build/dmu/results/asap7/dmu/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dmu/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dmu/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/dmu/bist.sdc"]

[[mode]]
name = "tap"
sdc  = ["constraints/dmu/tap.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "dmu_slice"
lef   = "build/dmu/views/dmu_slice.lef"
gds   = "build/dmu_slice/results/asap7/dmu_slice/base/6_final.gds"
lib   = { slow = "build/dmu/views/dmu_slice_slow.lib", typical = "build/dmu/views/dmu_slice_typical.lib", fast = "build/dmu/views/dmu_slice_fast.lib" }

[[macro]]
name  = "fakeram_256x128"
lib   = { typical = "build/macros/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lib   = { typical = "build/macros/fakeregfile_64x64.lib" }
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
what   = "latch"
names  = ["scan_lockup*"]
reason = "lockup latches where a scan chain crosses between clock trees or domains"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Bumps on a 50 um pitch from (25, 25), VDD and VSS by alternate columns,
# each fed over the M9 strap under its pad.
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
sources.VDD = [
  ["M9", 25.0, 19.0], ["M9", 25.0, 22.0], ["M9", 25.0, 25.0], ["M9", 25.0, 28.0], ["M9", 25.0, 31.0],
  ["M9", 25.0, 69.0], ["M9", 25.0, 72.0], ["M9", 25.0, 75.0], ["M9", 25.0, 78.0], ["M9", 25.0, 81.0],
  ["M9", 25.0, 119.0], ["M9", 25.0, 122.0], ["M9", 25.0, 125.0], ["M9", 25.0, 128.0], ["M9", 25.0, 131.0],
  ["M9", 25.0, 169.0], ["M9", 25.0, 172.0], ["M9", 25.0, 175.0], ["M9", 25.0, 178.0], ["M9", 25.0, 181.0],
  ["M9", 25.0, 219.0], ["M9", 25.0, 222.0], ["M9", 25.0, 225.0], ["M9", 25.0, 228.0], ["M9", 25.0, 231.0],
  ["M9", 25.0, 269.0], ["M9", 25.0, 272.0], ["M9", 25.0, 275.0], ["M9", 25.0, 278.0], ["M9", 25.0, 281.0],
  ["M9", 125.0, 19.0], ["M9", 125.0, 22.0], ["M9", 125.0, 25.0], ["M9", 125.0, 28.0], ["M9", 125.0, 31.0],
  ["M9", 125.0, 69.0], ["M9", 125.0, 72.0], ["M9", 125.0, 75.0], ["M9", 125.0, 78.0], ["M9", 125.0, 81.0],
  ["M9", 125.0, 119.0], ["M9", 125.0, 122.0], ["M9", 125.0, 125.0], ["M9", 125.0, 128.0], ["M9", 125.0, 131.0],
  ["M9", 125.0, 169.0], ["M9", 125.0, 172.0], ["M9", 125.0, 175.0], ["M9", 125.0, 178.0], ["M9", 125.0, 181.0],
  ["M9", 125.0, 219.0], ["M9", 125.0, 222.0], ["M9", 125.0, 225.0], ["M9", 125.0, 228.0], ["M9", 125.0, 231.0],
  ["M9", 125.0, 269.0], ["M9", 125.0, 272.0], ["M9", 125.0, 275.0], ["M9", 125.0, 278.0], ["M9", 125.0, 281.0],
  ["M9", 225.0, 19.0], ["M9", 225.0, 22.0], ["M9", 225.0, 25.0], ["M9", 225.0, 28.0], ["M9", 225.0, 31.0],
  ["M9", 225.0, 69.0], ["M9", 225.0, 72.0], ["M9", 225.0, 75.0], ["M9", 225.0, 78.0], ["M9", 225.0, 81.0],
  ["M9", 225.0, 119.0], ["M9", 225.0, 122.0], ["M9", 225.0, 125.0], ["M9", 225.0, 128.0], ["M9", 225.0, 131.0],
  ["M9", 225.0, 169.0], ["M9", 225.0, 172.0], ["M9", 225.0, 175.0], ["M9", 225.0, 178.0], ["M9", 225.0, 181.0],
  ["M9", 225.0, 219.0], ["M9", 225.0, 222.0], ["M9", 225.0, 225.0], ["M9", 225.0, 228.0], ["M9", 225.0, 231.0],
  ["M9", 225.0, 269.0], ["M9", 225.0, 272.0], ["M9", 225.0, 275.0], ["M9", 225.0, 278.0], ["M9", 225.0, 281.0],
  ["M9", 325.0, 19.0], ["M9", 325.0, 22.0], ["M9", 325.0, 25.0], ["M9", 325.0, 28.0], ["M9", 325.0, 31.0],
  ["M9", 325.0, 69.0], ["M9", 325.0, 72.0], ["M9", 325.0, 75.0], ["M9", 325.0, 78.0], ["M9", 325.0, 81.0],
  ["M9", 325.0, 119.0], ["M9", 325.0, 122.0], ["M9", 325.0, 125.0], ["M9", 325.0, 128.0], ["M9", 325.0, 131.0],
  ["M9", 325.0, 169.0], ["M9", 325.0, 172.0], ["M9", 325.0, 175.0], ["M9", 325.0, 178.0], ["M9", 325.0, 181.0],
  ["M9", 325.0, 219.0], ["M9", 325.0, 222.0], ["M9", 325.0, 225.0], ["M9", 325.0, 228.0], ["M9", 325.0, 231.0],
  ["M9", 325.0, 269.0], ["M9", 325.0, 272.0], ["M9", 325.0, 275.0], ["M9", 325.0, 278.0], ["M9", 325.0, 281.0],
  ["M9", 425.0, 19.0], ["M9", 425.0, 22.0], ["M9", 425.0, 25.0], ["M9", 425.0, 28.0], ["M9", 425.0, 31.0],
  ["M9", 425.0, 69.0], ["M9", 425.0, 72.0], ["M9", 425.0, 75.0], ["M9", 425.0, 78.0], ["M9", 425.0, 81.0],
  ["M9", 425.0, 119.0], ["M9", 425.0, 122.0], ["M9", 425.0, 125.0], ["M9", 425.0, 128.0], ["M9", 425.0, 131.0],
  ["M9", 425.0, 169.0], ["M9", 425.0, 172.0], ["M9", 425.0, 175.0], ["M9", 425.0, 178.0], ["M9", 425.0, 181.0],
  ["M9", 425.0, 219.0], ["M9", 425.0, 222.0], ["M9", 425.0, 225.0], ["M9", 425.0, 228.0], ["M9", 425.0, 231.0],
  ["M9", 425.0, 269.0], ["M9", 425.0, 272.0], ["M9", 425.0, 275.0], ["M9", 425.0, 278.0], ["M9", 425.0, 281.0],
]
sources.VSS = [
  ["M9", 75.0, 19.0], ["M9", 75.0, 22.0], ["M9", 75.0, 25.0], ["M9", 75.0, 28.0], ["M9", 75.0, 31.0],
  ["M9", 75.0, 69.0], ["M9", 75.0, 72.0], ["M9", 75.0, 75.0], ["M9", 75.0, 78.0], ["M9", 75.0, 81.0],
  ["M9", 75.0, 119.0], ["M9", 75.0, 122.0], ["M9", 75.0, 125.0], ["M9", 75.0, 128.0], ["M9", 75.0, 131.0],
  ["M9", 75.0, 169.0], ["M9", 75.0, 172.0], ["M9", 75.0, 175.0], ["M9", 75.0, 178.0], ["M9", 75.0, 181.0],
  ["M9", 75.0, 219.0], ["M9", 75.0, 222.0], ["M9", 75.0, 225.0], ["M9", 75.0, 228.0], ["M9", 75.0, 231.0],
  ["M9", 75.0, 269.0], ["M9", 75.0, 272.0], ["M9", 75.0, 275.0], ["M9", 75.0, 278.0], ["M9", 75.0, 281.0],
  ["M9", 175.0, 19.0], ["M9", 175.0, 22.0], ["M9", 175.0, 25.0], ["M9", 175.0, 28.0], ["M9", 175.0, 31.0],
  ["M9", 175.0, 69.0], ["M9", 175.0, 72.0], ["M9", 175.0, 75.0], ["M9", 175.0, 78.0], ["M9", 175.0, 81.0],
  ["M9", 175.0, 119.0], ["M9", 175.0, 122.0], ["M9", 175.0, 125.0], ["M9", 175.0, 128.0], ["M9", 175.0, 131.0],
  ["M9", 175.0, 169.0], ["M9", 175.0, 172.0], ["M9", 175.0, 175.0], ["M9", 175.0, 178.0], ["M9", 175.0, 181.0],
  ["M9", 175.0, 219.0], ["M9", 175.0, 222.0], ["M9", 175.0, 225.0], ["M9", 175.0, 228.0], ["M9", 175.0, 231.0],
  ["M9", 175.0, 269.0], ["M9", 175.0, 272.0], ["M9", 175.0, 275.0], ["M9", 175.0, 278.0], ["M9", 175.0, 281.0],
  ["M9", 275.0, 19.0], ["M9", 275.0, 22.0], ["M9", 275.0, 25.0], ["M9", 275.0, 28.0], ["M9", 275.0, 31.0],
  ["M9", 275.0, 69.0], ["M9", 275.0, 72.0], ["M9", 275.0, 75.0], ["M9", 275.0, 78.0], ["M9", 275.0, 81.0],
  ["M9", 275.0, 119.0], ["M9", 275.0, 122.0], ["M9", 275.0, 125.0], ["M9", 275.0, 128.0], ["M9", 275.0, 131.0],
  ["M9", 275.0, 169.0], ["M9", 275.0, 172.0], ["M9", 275.0, 175.0], ["M9", 275.0, 178.0], ["M9", 275.0, 181.0],
  ["M9", 275.0, 219.0], ["M9", 275.0, 222.0], ["M9", 275.0, 225.0], ["M9", 275.0, 228.0], ["M9", 275.0, 231.0],
  ["M9", 275.0, 269.0], ["M9", 275.0, 272.0], ["M9", 275.0, 275.0], ["M9", 275.0, 278.0], ["M9", 275.0, 281.0],
  ["M9", 375.0, 19.0], ["M9", 375.0, 22.0], ["M9", 375.0, 25.0], ["M9", 375.0, 28.0], ["M9", 375.0, 31.0],
  ["M9", 375.0, 69.0], ["M9", 375.0, 72.0], ["M9", 375.0, 75.0], ["M9", 375.0, 78.0], ["M9", 375.0, 81.0],
  ["M9", 375.0, 119.0], ["M9", 375.0, 122.0], ["M9", 375.0, 125.0], ["M9", 375.0, 128.0], ["M9", 375.0, 131.0],
  ["M9", 375.0, 169.0], ["M9", 375.0, 172.0], ["M9", 375.0, 175.0], ["M9", 375.0, 178.0], ["M9", 375.0, 181.0],
  ["M9", 375.0, 219.0], ["M9", 375.0, 222.0], ["M9", 375.0, 225.0], ["M9", 375.0, 228.0], ["M9", 375.0, 231.0],
  ["M9", 375.0, 269.0], ["M9", 375.0, 272.0], ["M9", 375.0, 275.0], ["M9", 375.0, 278.0], ["M9", 375.0, 281.0],
]
