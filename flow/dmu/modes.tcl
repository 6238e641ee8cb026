# ----------------------------------------------------------------------
# modes.tcl            Shift mode beside func for repair
# ----------------------------------------------------------------------

# The flow times func with scan_en free. In shift and tap the ring
# registers run on clk_core through the test clock mux, where func sees
# clk_ring, so their hold against the core registers exists only in those
# modes. Shift is timed beside func, in a slow and a fast scene, so that
# repairs keep its hold as well. Commands are left in func, whose SDC the
# flow writes.
read_sdc -mode func $::env(TOP_SDC_FILE)
read_sdc -mode shift constraints/dmu/shift.sdc

set slow_libraries {}
set fast_libraries {}
foreach library [get_libs *] {
  set name [get_name $library]
  if {[string match *_SS_* $name] || [string match *_slow $name]} {
    lappend slow_libraries $name
  }
  if {[string match *_FF_* $name] || [string match *_fast $name]} {
    lappend fast_libraries $name
  }
}
define_scene shift_slow -mode shift -liberty $slow_libraries
define_scene shift_fast -mode shift -liberty $fast_libraries

set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
