# ----------------------------------------------------------------------
# flat_timing.tcl      Timing across both levels in one mode and corner
# ----------------------------------------------------------------------

# The top's routed netlist is linked with the slice's routed netlist in
# place of its timing view, and each of the eight copies reads the slice's
# extracted parasitics. The run fails on a missing input, a slice copy
# that is not linked, a parasitics file that is not read, or negative
# setup or hold slack.

proc fail {message} {
  puts stderr "flat_timing: $message"
  exit 1
}

foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF MODE_SDC MODE CORNER_NAME CORNER_LIBS REPORT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SLICE_NETLIST) $::env(SLICE_SPEF) \
                     $::env(MODE_SDC) $::env(CORNER_LIBS)] {
  if {![file readable $file]} {
    fail "can't read $file"
  }
}

# Design at one corner
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dmu

set slices [get_cells -quiet -filter "ref_name == dmu_slice" *]
if {[llength $slices] != 8} {
  fail "[llength $slices] slice instances linked to the slice's netlist, 8 expected"
}
foreach slice $slices {
  if {[llength [get_cells -quiet [get_full_name $slice]/*]] == 0} {
    fail "[get_full_name $slice] has no cells: the slice's netlist is not linked"
  }
}

# The mode's constraints after the tree. Driving cells name the slow
# library, which another corner lacks, so the cell is found by name.
set ::clock_tree_built 1
rename set_driving_cell library_set_driving_cell
proc set_driving_cell {args} {
  set at [lsearch -exact $args -library]
  if {$at >= 0} {
    set args [lreplace $args $at [expr {$at + 1}]]
  }
  library_set_driving_cell {*}$args
}
read_sdc $::env(MODE_SDC)
rename set_driving_cell {}
rename library_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Parasitics of the top and of every slice copy
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# Slack, in the libraries' unit of ps
proc figure {command pattern} {
  with_output_to_variable text [concat $command -digits 3]
  if {![regexp $pattern $text -> value]} {
    fail "unparsed answer of '$command': $text"
  }
  return $value
}
set setup     [figure {report_worst_slack -max} {worst slack max (-?[0-9.]+)}]
set hold      [figure {report_worst_slack -min} {worst slack min (-?[0-9.]+)}]
set setup_tns [figure {report_tns} {tns max (-?[0-9.]+)}]
set verdict pass
if {$setup < 0 || $hold < 0} {
  set verdict fail
}
set line [format "%-5s %-4s setup %8.1f ps  tns %10.1f ns  hold %8.1f ps  %s" \
  $::env(MODE) $::env(CORNER_NAME) $setup [expr {$setup_tns / 1000.0}] $hold $verdict]
puts $line
set report [open $::env(REPORT_OUT) a]
puts $report $line
close $report

# The worst paths, for reading
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
if {$verdict eq "fail"} {
  exit 1
}
