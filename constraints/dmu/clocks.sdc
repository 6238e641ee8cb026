# ----------------------------------------------------------------------
# clocks.sdc           DMU clocks and uncertainty for every mode
# ----------------------------------------------------------------------

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Ring clock
# In shift and tap the ring registers run on clk_core through the test
# clock mux, so clk_ring is left undefined there.
if {$ring_period ne ""} {
  create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
} else {
  # The tester drives only clk_core in these modes and holds clk_ring.
  set_case_analysis 0 [get_ports clk_ring]
}

# TAP clock
create_clock -name tck -period $tck_period [get_ports tck]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
