# ----------------------------------------------------------------------
# crossings.sdc        DMU clock domain crossings and reset pins
# ----------------------------------------------------------------------

# Core and TAP
# The two clocks are asynchronous and meet only in dmu_sync chains. The
# bound keeps the skew between bits of a handshake within a core cycle,
# and hold across the crossing means nothing.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

# Core, ring and TAP
# The ring node reaches the core registers by a request and acknowledge
# handshake built from dmu_sync, so its crossings take the same bound.
if {$ring_period ne ""} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
  set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks tck]
  set_max_delay $ring_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_ring]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
  set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks tck]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_ring]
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
