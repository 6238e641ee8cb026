# ----------------------------------------------------------------------
# func.sdc             Slice constraints, functional mode
# ----------------------------------------------------------------------

set core_period 1000
source constraints/dmu_slice/clk_core.sdc

# Mode controls
# Scan is off in functional operation.
set_case_analysis 0 [get_ports scan_mode]
# Flops capture functional data, never the scan input.
set_case_analysis 0 [get_ports scan_en]
# The macros belong to the datapath while BIST is idle.
set_case_analysis 0 [get_ports bist_start]

source constraints/dmu_slice/ports.sdc
