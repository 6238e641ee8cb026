# ----------------------------------------------------------------------
# crossings.sdc        DMU clock domain crossings and reset pins
# ----------------------------------------------------------------------

# Core to TAP
# BIST done and fail bits reach the TAP through dmu_sync chains. The bound
# keeps the bits of the status within a core cycle of each other, and hold
# across the crossing means nothing. The TAP's own outputs into the core
# (scan_mode, bist_en) are held in every mode, so they need no bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]

# Core and ring
# The ring node reaches the core registers by a request and acknowledge
# handshake built from dmu_sync, so its crossings take the same bound.
if {$ring_period ne ""} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
  set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
}

# Reset pins
# Each reset pin enters a plain two-stage synchronizer (or, in scan_mode,
# the reset net directly). A zero input delay on the clock that takes it
# gives the bound a start, the bound is one period of that clock, and hold
# is left to the synchronizer.
set ring_reset_clock [expr {$ring_period ne "" ? "clk_ring" : "clk_core"}]
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_max_delay $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_input_delay 0 -clock $ring_reset_clock [get_ports rst_ring_n]
set_max_delay $ring_reset_bound -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# The TAP reset clears its flops asynchronously, as IEEE 1149.1 requires.
set_input_delay 0 -clock tck [get_ports trst_n]
set_max_delay $tck_period -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
