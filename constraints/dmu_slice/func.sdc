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

# Scan outputs
# The scan outputs leave through the end lockup latches, which launch on
# the falling edge. Outside the slice they reach only the scan inputs of
# the top's registers, which scan_en deselects in this mode.
set_false_path -to [get_ports scan_out*]
