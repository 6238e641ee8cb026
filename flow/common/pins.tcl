# ----------------------------------------------------------------------
# pins.tcl             Ordered pin rows along a block edge
# ----------------------------------------------------------------------

# Ports matching each pattern in turn, buses by ascending bit
proc ordered_ports {patterns} {
  set ordered {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      utl::error FLW 701 "pin order: no port matches $pattern"
    }
    set keyed {}
    foreach port $ports {
      set name [get_full_name $port]
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend keyed [list $bit $name]
    }
    foreach entry [lsort -integer -index 0 $keyed] {
      lappend ordered [lindex $entry 1]
    }
  }
  return $ordered
}

# Spread ports evenly over a stretch of one edge, in the given order.
# Edges are north, south, east or west; from and to run along the edge in
# microns, west to east or south to north.
proc place_pin_row {edge layer from to patterns} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set right  [expr {[$die xMax] / double($dbu)}]
  set top    [expr {[$die yMax] / double($dbu)}]
  set names  [ordered_ports $patterns]
  set count  [llength $names]
  set step   [expr {($to - $from) / double($count)}]

  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list $along $top] }
      south { set location [list $along 0] }
      east  { set location [list $right $along] }
      west  { set location [list 0 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  utl::info FLW 702 [format "%-5s %-3s %4d pins, %.3f um apart" $edge $layer $count $step]
}
