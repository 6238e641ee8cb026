# ----------------------------------------------------------------------
# environment.sdc      DMU drivers, loads and derates
# ----------------------------------------------------------------------

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so they take a 10% derate. At the top
# they sit inside the hardened slices and are loaded only for flat timing.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_64x64}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late  1.10 -cell_delay $typical_only
}
