# ----------------------------------------------------------------------
# slice_timing.tcl     Slice timing view at one corner
# ----------------------------------------------------------------------

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_IN)

# A routed slice brings its own tree, whose latency goes into the view.
set routed [expr {[info exists ::env(SPEF_IN)] && $::env(SPEF_IN) ne ""}]
set ::clock_tree_built $routed

# The top drives every slice pin from its own cells, so the slice's port
# drivers stay out of the view: a driving cell would count into every arc.
# One view serves every mode, so the mode's controls and false paths stay
# out too, and the view keeps the arcs of the scan and BIST pins.
set left_out {set_driving_cell set_case_analysis set_false_path}
foreach command $left_out {
  rename $command slice_$command
  proc $command {args} {}
}
read_sdc $::env(SLICE_SDC)
foreach command $left_out {
  rename $command {}
  rename slice_$command $command
}

if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_IN)
  set_clock_latency -source 0 [all_clocks]
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set cell [expr {[info exists ::env(CELL_NAME)] ? $::env(CELL_NAME) : "dmu_slice"}]
write_timing_model -library_name ${cell}_$::env(CORNER_NAME) -cell_name $cell $::env(LIB_OUT)
