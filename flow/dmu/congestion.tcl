# ----------------------------------------------------------------------
# congestion.tcl       First global route and overflow by channel
# ----------------------------------------------------------------------

read_db $::env(ODB_IN)

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_RPT)

# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

# Horizontal channels run the full width between and around the slice
# rows. Vertical channels lie between the columns, and a gcell where two
# channels cross counts for the horizontal one.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
proc edges {slice} {
  set box [[[ord::get_db_block] findInst u_slice_$slice] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
lassign [edges 4] west_end south_end - south_top
lassign [edges 0] - north_bottom - north_top
set horizontal [list \
  south [list [$die yMin] $south_end] \
  mid   [list $south_top $north_bottom] \
  north [list $north_top [$die yMax]]]
set vertical [list \
  west          [list [$die xMin] $west_end] \
  column_0_1    [list [lindex [edges 0] 2] [lindex [edges 1] 0]] \
  centre        [list [lindex [edges 1] 2] [lindex [edges 2] 0]] \
  column_2_3    [list [lindex [edges 2] 2] [lindex [edges 3] 0]] \
  east          [list [lindex [edges 3] 2] [$die xMax]]]

proc region_of {x y} {
  foreach {name span} $::horizontal {
    if {$y >= [lindex $span 0] && $y < [lindex $span 1]} { return $name }
  }
  foreach {name span} $::vertical {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { return $name }
  }
  return slices
}

# ----------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------

set grid  [$block getGCellGrid]
set xs    [$grid getGridX]
set ys    [$grid getGridY]
set tech  [ord::get_db_tech]
set totals {}
foreach name {north mid south west column_0_1 centre column_2_3 east slices} {
  dict set totals $name {overflow 0 cells 0 demand 0 capacity 0}
}
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
      set room   [$grid getCapacity $layer $i $j]
      set used   [$grid getUsage $layer $i $j]
      set region [region_of $x $y]
      dict with totals $region {
        set demand   [expr {$demand + $used}]
        set capacity [expr {$capacity + $room}]
        if {$used > $room} {
          set overflow [expr {$overflow + $used - $room}]
          incr cells
        }
      }
    }
  }
}

set report [open $::env(CONGESTION_TABLE) w]
puts $report [format "%-12s %10s %10s %10s %14s" region demand capacity overflow overflow_gcells]
dict for {name figures} $totals {
  dict with figures {
    puts $report [format "%-12s %10.0f %10.0f %10.0f %14d" $name $demand $capacity $overflow $cells]
  }
}
close $report
puts [read [open $::env(CONGESTION_TABLE)]]
