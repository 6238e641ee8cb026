# ----------------------------------------------------------------------
# cts_pre.tcl          Clock wires before the top's tree
# ----------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um. The top's clock
# routes run on M4 to M7, so the tree is built for M5.
set_wire_rc -clock -layer M5
