# ----------------------------------------------------------------------
# flow.sdc             DMU layout constraints, func with scan_en free
# ----------------------------------------------------------------------

source constraints/dmu/func.sdc

# Scan enable
# Placement, the tree and repair time func with scan_en left free, so that
# the chain paths into the scan inputs get hold repair and scan_en itself
# gets its buffer tree. Hold does not depend on the period, so this covers
# shift at 10 ns, and sign-off still holds scan_en in each mode.
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, under the 10 ns test
# clock, so its setup takes ten core cycles and its hold stays on the
# launching edge.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold  9  -from [get_ports scan_en]

# The ring registers take scan_en only in shift and tap, where they run on
# clk_core through the test clock mux and the multicycle above holds. In
# this SDC they stay on clk_ring, whose crossing bound from clk_core would
# give scan_en 1 ns across the die, so its setup to them is not timed.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks clk_ring]
