# ----------------------------------------------------------------------
# slice_abstract.tcl   Slice abstract from its floorplan
# ----------------------------------------------------------------------

read_db $::env(ODB_IN)
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
