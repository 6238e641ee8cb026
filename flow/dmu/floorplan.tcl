# ----------------------------------------------------------------------
# floorplan.tcl        Slices first, then the pins that follow them
# ----------------------------------------------------------------------

source $::env(TOP_ROOT)/flow/dmu/slices.tcl
source $::env(TOP_ROOT)/flow/dmu/pins.tcl
