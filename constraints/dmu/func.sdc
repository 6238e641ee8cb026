# ----------------------------------------------------------------------
# func.sdc             DMU functional mode constraints
# ----------------------------------------------------------------------

# Mode settings
set core_period      1000
set ring_period      5000
set tck_period       40000
set scan_budget      [expr {0.4 * $core_period}]
set ring_reset_bound $ring_period

# The shared pieces are read from the project's root, where sign-off and
# the flow run.
source constraints/dmu/clocks.sdc

# Test controls
# The mode table sets scan_mode 0 and bist_en 0 in func mode.
source constraints/dmu/test_controls.sdc
hold_tap_register scan_mode 0
hold_tap_register bist_en   0
# The ring clock mux passes clk_ring here. The timer's clock network
# does not follow a held select, so the test input (clk_core) is cut.
set_disable_timing -from A1 -to Y [get_cells u_test/u_ring_clock_mux/u_mux]
set_case_analysis 0 [get_ports scan_en]

source constraints/dmu/environment.sdc
source constraints/dmu/ports.sdc
source constraints/dmu/crossings.sdc
