# ----------------------------------------------------------------------
# shift.sdc            Slice constraints, scan shift at 100 MHz
# ----------------------------------------------------------------------

set core_period 10000
source constraints/dmu_slice/clk_core.sdc

# Mode controls
# The tester holds test mode for the whole shift.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop shifts, so only the chain paths are timed.
set_case_analysis 1 [get_ports scan_en]
# BIST stays idle while the chains shift.
set_case_analysis 0 [get_ports bist_start]

source constraints/dmu_slice/ports.sdc
source constraints/dmu_slice/scan_ends.sdc
