# ----------------------------------------------------------------------
# dmu_slice.limits.toml   Slice partition sign-off limits
# ----------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 89400                        # twice the slice's planned 44,700 cells, corrected from synthesis

[limits]
ir_drop_pct = 0.35                   # slice share of 2.4% at workload power (3% at 1.25x peak)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 6.0
fakeregfile_64x64 = 2.0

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
name = "*"                           # clocks derived inside the block
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"              # outline at 52% utilization of the present RTL (12,603 um2 of cells and macros at the floorplan)
max = 24950
