# ----------------------------------------------------------------------
# dmu.limits.toml         DMU top sign-off limits
# ----------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 94800                        # twice the top's planned 47,400 cells, corrected from synthesis

[limits]
ir_drop_pct = 2.05                   # 2.4% at workload power (3% at 1.25x peak) less the slice's 0.35%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift", "tap"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "bist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "bist", "tap"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"                           # clocks derived inside the block
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["unp_*", "pck_*"]
modes = ["func", "shift", "bist", "tap"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "noc_*"
modes = ["func", "shift", "bist", "tap"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_*"
modes = ["func", "shift", "bist", "tap"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift", "tap"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "bist", "tap"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_tile_cycles"         # both directions at once
max = 16

[[goal]]
figure = "bench_xpose_tile_cycles"   # cross-slice transpose
max = 32

[[goal]]
figure = "bench_fill_tile_cycles"    # NoC fill sharing the banks
max = 20

[[goal]]
figure = "bench_xpose_pack_tile_cycles"   # pack beside a cross-slice transpose unpack
max = 16

[[goal]]
figure = "die_area_um2"              # outline with slices at 52% utilization of the present RTL, 12 um channels
max = 239200
