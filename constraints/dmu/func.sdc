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
set_case_analysis 0 [get_ports scan_en]

source constraints/dmu/environment.sdc
source constraints/dmu/ports.sdc
source constraints/dmu/crossings.sdc
