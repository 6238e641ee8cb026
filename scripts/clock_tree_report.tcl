# ----------------------------------------------------------------------
# clock_tree_report.tcl  Clock insertion and skew at one corner
# ----------------------------------------------------------------------

# The arrival of a pin is the mean of its early and late arrival of the
# rising clock edge, as sign-off takes it. Insertion is counted from the
# clock port. The run fails on a missing input, a pin that the clock does
# not reach, or a figure over its limit.

proc fail {message} {
  puts stderr "clock_tree_report: $message"
  exit 1
}

foreach name {ODB_IN SDC_IN CORNER_NAME CORNER_LIBS INSERTION_MAX SKEW_MAX REPORT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {INSERTION_MAX SKEW_MAX} {
  if {![string is double -strict $::env($name)] || $::env($name) <= 0} {
    fail "$name must be a positive number of ps, not '$::env($name)'"
  }
}
set spef ""
if {[info exists ::env(SPEF_IN)]} {
  set spef $::env(SPEF_IN)
}
foreach file [concat $::env(ODB_IN) $::env(SDC_IN) $::env(CORNER_LIBS) $spef] {
  if {![file readable $file]} {
    fail "can't read $file"
  }
}

# Design at one corner
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_IN)

# A stage's SDC names the slow library in its driving cells, which the
# fast corner lacks, so the cell is looked up by name alone.
rename set_driving_cell library_set_driving_cell
proc set_driving_cell {args} {
  set at [lsearch -exact $args -library]
  if {$at >= 0} {
    set args [lreplace $args $at [expr {$at + 1}]]
  }
  library_set_driving_cell {*}$args
}
read_sdc $::env(SDC_IN)
rename set_driving_cell {}
rename library_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Sinks: register clock pins and the macros' clock pins, of one clock
# where CLOCK_NAME names it
set clock_pattern {\S+}
if {[info exists ::env(CLOCK_NAME)] && $::env(CLOCK_NAME) ne ""} {
  if {[llength [get_clocks -quiet $::env(CLOCK_NAME)]] == 0} {
    fail "no clock $::env(CLOCK_NAME) in $::env(SDC_IN)"
  }
  set clock_pattern $::env(CLOCK_NAME)
  set sinks [all_registers -clock [get_clocks $::env(CLOCK_NAME)] -clock_pins]
} else {
  set sinks [all_registers -clock_pins]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[sta::is_clock $pin]} {
      lappend sinks $pin
    }
  }
}
if {[llength $sinks] == 0} {
  fail "no register or macro clock pin found"
}

# Arrival of the rising edge at each sink
set arrivals {}
foreach pin $sinks {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock_pattern \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no clock arrives at [get_full_name $pin]"
  }
  lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]

# Every sink's arrival and the cell output that drives it, then each such
# output up to the clock port, for the report across levels. A cell passes
# on the clock from the input that carries it.
proc driver_of {pin_name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  set net [expr {$iterm eq "NULL" ? [[$block findBTerm $pin_name] getNet] : [$iterm getNet]}]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getName] }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} { return [$port getName] }
  }
  fail "no driver of the clock net at $pin_name"
}

proc clock_input {output_name} {
  set inst [[[ord::get_db_block] findITerm $output_name] getInst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [$iterm getName]]
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $names] && [regexp "^($::clock_pattern)\$" [lindex $names 0]]} {
      return [$iterm getName]
    }
  }
  fail "no clock input on the cell that drives $output_name"
}

if {[info exists ::env(ARRIVALS_OUT)] && $::env(ARRIVALS_OUT) ne ""} {
  set out [open $::env(ARRIVALS_OUT) w]
  set known {}
  foreach entry $arrivals {
    lassign $entry arrival pin
    set parent [driver_of $pin]
    puts $out [format "%.3f\t%s\t%s" $arrival $pin $parent]
    while {![dict exists $known $parent]} {
      if {[[ord::get_db_block] findBTerm $parent] ne "NULL"} {
        dict set known $parent [list 0.0 ""]
        break
      }
      set object [get_pins $parent]
      set mean [expr {([get_property $object arrival_max_rise] + [get_property $object arrival_min_rise]) / 2.0}]
      set above [driver_of [clock_input $parent]]
      dict set known $parent [list $mean $above]
      set parent $above
    }
  }
  dict for {name node} $known {
    lassign $node mean above
    puts $out [format "%.3f\t%s\t%s" $mean $name $above]
  }
  close $out
}
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set total 0.0
foreach entry $arrivals {
  set total [expr {$total + [lindex $entry 0]}]
}
set mean [expr {$total / [llength $arrivals]}]
set skew [expr {$latest - $earliest}]

# Where only the arrivals are asked for, the limits are judged across the
# levels by clock_levels.py.
if {[info exists ::env(ARRIVALS_ONLY)] && $::env(ARRIVALS_ONLY) eq "1"} {
  exit 0
}

# Report
set verdict pass
if {$latest > $::env(INSERTION_MAX) || $skew > $::env(SKEW_MAX)} {
  set verdict fail
}
set lines [list \
  [format "corner %-5s sinks %6d  insertion min %6.1f  max %6.1f  mean %6.1f ps  skew %5.1f ps  (limits %s, %s)  %s" \
    $::env(CORNER_NAME) [llength $arrivals] $earliest $latest $mean $skew \
    $::env(INSERTION_MAX) $::env(SKEW_MAX) $verdict] \
  [format "  earliest %s" $earliest_pin] \
  [format "  latest   %s" $latest_pin]]
set report [open $::env(REPORT_OUT) a]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {$verdict eq "fail"} {
  exit 1
}
