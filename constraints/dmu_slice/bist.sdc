# ----------------------------------------------------------------------
# bist.sdc             Slice constraints, memory BIST at speed
# ----------------------------------------------------------------------

set core_period 1000
source constraints/dmu_slice/clk_core.sdc

# Mode controls
# BIST runs on the functional clock with scan off.
set_case_analysis 0 [get_ports scan_mode]
# Flops capture functional data, never the scan input.
set_case_analysis 0 [get_ports scan_en]
# BIST owns the macros for the whole mode, so its start level is held.
set_case_analysis 1 [get_ports bist_start]

source constraints/dmu_slice/ports.sdc
