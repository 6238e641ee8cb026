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
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["shift", "tap"]
reason = "in scan_mode each reset pin drives its reset net through the bypass mux and is held by the tester"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func", "bist"]
reason = "each reset pin enters a plain two-stage synchronizer on its own clock"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "the TAP reset clears the TAP flops directly, as IEEE 1149.1 requires, and is released with TCK stopped"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring/req_ring*"]
reason = "register request toggle from the ring into the core domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring/req_addr*", "u_ring/req_value*", "u_ring/req_write*", "u_ring/req_tag*"]
reason = "request fields held from the request toggle until the core acknowledges"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring/ack_core*", "u_noc/link_up*", "u_rst_core/rst_copy_n*"]
reason = "acknowledge, NoC link state and core reset state into the ring domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring/rsp_status_core*", "u_ring/rsp_value_core*"]
reason = "response fields held from the acknowledge until the ring takes them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_test/done_core*", "u_test/fail_core*", "u_test/bist_en*"]
reason = "BIST done and fail levels into the TAP domain, and the BIST enable into the core domain"

[[crossing]]
scheme = "static"
from   = ["u_test/scan_mode*"]
reason = "test mode bit of the TAP, written while the core is idle and held through a mode"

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
