# ----------------------------------------------------------------------
# place_repair.tcl     Setup repair of the placed top, then its report
# ----------------------------------------------------------------------

# Global placement and the design repair after it leave the top's long
# wires and wide selects to chains of slew buffers: a lane FIFO's read
# pointer reaches its 64 output beat registers through about 20 buffers,
# far over the period. Design repair mends slew, capacitance and fanout
# only. Here the legalized placement is repaired for setup at the slow
# corner with placement parasitics, as the repairs after the tree do it
# later, and the new and resized cells are legalized again. A repair before
# legalization falls short, since legalization then moves the cells that
# it has timed. Hold waits for the tree. The flow keeps its setup margin
# from this stage, so the margin comes from TOP_PLACE_SETUP_MARGIN.
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max -digits 1
repair_timing_helper -setup -setup_margin $::env(TOP_PLACE_SETUP_MARGIN)
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

source $::env(TOP_ROOT)/flow/dmu/place_report.tcl
