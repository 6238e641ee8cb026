# ----------------------------------------------------------------------
# views_timing.tcl     Hand-off Liberty of one level at one corner
# ----------------------------------------------------------------------

# One corner a session: with several loaded, every corner's model takes
# the slow clock-to-output.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_spef $::env(SPEF_IN)

# The neighbour drives every input from its own cells, so the mode's
# driving cells stay out: write_timing_model counts the clock port's
# driver into every arc. One model serves every mode, so the mode's
# case analysis and false paths stay out too.
set left_out {set_driving_cell set_case_analysis set_false_path}
foreach command $left_out {
  rename $command view_$command
  proc $command {args} {}
}
read_sdc $::env(MODE_SDC)
foreach command $left_out {
  rename $command {}
  rename view_$command $command
}

# Latency from the routed tree only
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(CELL_NAME)_$::env(CORNER_NAME) -cell_name $::env(CELL_NAME) $::env(LIB_OUT)
