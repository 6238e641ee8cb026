# ----------------------------------------------------------------------
# cts_pre.tcl          Clock wires before the top's tree
# ----------------------------------------------------------------------

# The platform prices clock wires at M1's resistance. The top's clock
# routes run on M4 to M7, so the tree is built for M5.
set_wire_rc -clock -layer M5
