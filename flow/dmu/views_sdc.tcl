# ----------------------------------------------------------------------
# views_sdc.tcl        Hand-off SDC of one mode
# ----------------------------------------------------------------------

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_IN)

# The port budgets name the register nearest the mean clock arrival as
# their reference pin. The parasitics are read before the mode, so that
# this pin is chosen on the routed tree, and again after it, because the
# mode's loads are timed wrongly until the SPEF is read once more.
set ::clock_tree_built 1
read_spef $::env(SPEF_IN)
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF_IN)

write_sdc -digits 4 $::env(SDC_OUT)
