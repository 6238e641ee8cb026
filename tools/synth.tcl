# ----------------------------------------------------------------------
# synth.tcl            Gate netlist of one level
# ----------------------------------------------------------------------

set top    $env(SYNTH_TOP)
set output $env(SYNTH_OUTPUT)
set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Standard cells first, since the first file sets the units; macros last.
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $env(SYNTH_TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}

# DFFHQx4 has no scan twin, and the other barred cells are the platform's.
set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------
# Registers and hierarchy
# ----------------------------------------------------------------------

# Registers keep the names, values and polarity of the RTL, so that the
# sign-off check of the RTL and the equivalence proof pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay modules for the floorplan's queries, with logic optimised
# across their borders.
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------

set rtl_options {}
foreach define $env(SYNTH_DEFINES) {
  lappend rtl_options -define $define
}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl -top $top {*}$rtl_options {*}$env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Clock gates are placed in the RTL through their wrapper; keep every one.
set_dont_touch [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------
# Synthesis and results
# ----------------------------------------------------------------------

synthesize -effort $env(SYNTH_EFFORT)

report_results                 > $output.results.txt
report_cell_usage -flat        > $output.cells.txt
report_estimate -path_count 4  > $output.estimate.txt
report_checks -path_count 20   > $output.paths.txt
write_netlist $output
