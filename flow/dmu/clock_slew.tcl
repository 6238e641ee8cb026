# ----------------------------------------------------------------------
# clock_slew.tcl       Clock gates whose registers' clock pins are slow at TT
# ----------------------------------------------------------------------

# Sign-off limits the slew at every register's clock pin at the typical
# corner (60 ps). A clock gate drives its registers without a tree, and
# its load at one corner does not tell that slew, and a gate under the
# timing ECO's copy threshold can still exceed it. So this session loads
# the typical corner alone, with the routed database and
# its parasitics, and lists each gate of which one register's clock pin
# reads more than SLEW_LIMIT_PS. The timing ECO copies every gate on the
# list. Clock pins over the threshold behind any other driver are listed
# too, and make the step fail, since the ECO has no cure for them.

foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)

set limit $::env(SLEW_LIMIT_PS)
set gates {}
set others {}
set pins 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set pin_name [get_full_name $pin]
  if {![string is double -strict $slew]} {
    utl::error FLW 781 "No slew at $pin_name"
  }
  incr pins
  if {$slew <= $limit} continue
  set driver {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
  }
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    set name [$driver getName]
    if {![dict exists $gates $name] || [dict get $gates $name] < $slew} { dict set gates $name $slew }
  } else {
    lappend others [list $pin_name $slew]
  }
}
if {$pins == 0} {
  utl::error FLW 782 "No clocked register pin found"
}

set file [open $::env(LIST_OUT) w]
puts $file "# Clock gates with a register clock pin over $limit ps at the typical corner,"
puts $file "# written by flow/dmu/clock_slew.tcl: gate name and worst pin slew in ps"
dict for {name slew} $gates {
  puts $file [format "%s %.2f" $name $slew]
}
close $file
utl::info FLW 783 "$pins clock pins read at the typical corner, [dict size $gates] clock gates over $limit ps"
foreach other [lrange $others 0 19] {
  utl::warn FLW 784 "[lindex $other 0]: [format %.1f [lindex $other 1]] ps behind a driver that is no clock gate"
}
if {[llength $others]} {
  utl::error FLW 785 "[llength $others] clock pins over $limit ps behind drivers that are no clock gates"
}
