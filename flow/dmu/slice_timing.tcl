# ----------------------------------------------------------------------
# slice_timing.tcl     Slice timing view at one corner
# ----------------------------------------------------------------------

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_IN)
read_sdc $::env(SLICE_SDC)

# The top drives every slice pin itself, so the slice's own port drivers
# leave the view. A driving cell would count into every arc.
set_drive 0 [all_inputs]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name dmu_slice_$::env(CORNER_NAME) -cell_name dmu_slice $::env(LIB_OUT)
