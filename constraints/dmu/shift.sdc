# ----------------------------------------------------------------------
# shift.sdc            DMU scan shift mode constraints
# ----------------------------------------------------------------------

# Mode settings
set core_period      10000
set ring_period      ""
set tck_period       40000
set scan_budget      4000
set ring_reset_bound $core_period

# The shared pieces are read from the project's root, where sign-off and
# the flow run.
source constraints/dmu/clocks.sdc

# Test controls
# The mode table sets scan_mode 1 and bist_en 0 in shift mode.
source constraints/dmu/test_controls.sdc
hold_tap_register scan_mode 1
hold_tap_register bist_en   0
set_case_analysis 1 [get_ports scan_en]

source constraints/dmu/environment.sdc
source constraints/dmu/ports.sdc
source constraints/dmu/crossings.sdc
