# ----------------------------------------------------------------------
# cts.tcl              Branch balance, constraints and repair after the tree
# ----------------------------------------------------------------------

if {$::env(TOP_CLOCK_TREE) eq "designed"} {
  source $::env(TOP_ROOT)/flow/dmu/clock_balance.tcl
  source $::env(TOP_ROOT)/flow/dmu/clock_rows.tcl
  set_dont_use [get_lib_cells */ICG*]
  detailed_placement
}

# Constraints with the tree built
# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the SDC is read again, and shift beside it.
set ::clock_tree_built 1
source $::env(TOP_ROOT)/flow/dmu/modes.tcl
estimate_parasitics -placement

# Timing repair at both corners in both modes
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
