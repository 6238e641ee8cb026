# ----------------------------------------------------------------------
# grt_pre.tcl          Both modes for the repairs after global route
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(TOP_ROOT)/flow/dmu/modes.tcl
