# ----------------------------------------------------------------------
# tap.sdc              Slice constraints, test mode with capture
# ----------------------------------------------------------------------

set core_period 10000
source constraints/dmu_slice/clk_core.sdc

# Mode controls
# The tester holds test mode, and scan_en is left free so that the
# switch between shift and capture is timed.
set_case_analysis 1 [get_ports scan_mode]
# BIST stays idle during scan test.
set_case_analysis 0 [get_ports bist_start]

source constraints/dmu_slice/ports.sdc
source constraints/dmu_slice/scan_ends.sdc
