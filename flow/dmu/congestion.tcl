# ----------------------------------------------------------------------
# congestion.tcl       First global route and overflow by channel
# ----------------------------------------------------------------------

read_db $::env(ODB_IN)
set_thread_count $::env(THREADS)

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

# Long nets on their own layers, as the routing stage holds them
source $::env(LONG_NETS_TOOL_SETTINGS)
# CONGESTION_ITERATIONS, where given, sets the router's rounds against
# overflow (and so turns its early end off); the router's default is 50.
set rounds {}
if {[info exists ::env(CONGESTION_ITERATIONS)] && $::env(CONGESTION_ITERATIONS) ne ""} {
  set rounds [list -congestion_iterations $::env(CONGESTION_ITERATIONS)]
}
global_route -allow_congestion {*}$rounds -congestion_report_file $::env(CONGESTION_RPT)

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
set row_channels [list \
  south [list [$die yMin] $south_end] \
  mid   [list $south_top $north_bottom] \
  north [list $north_top [$die yMax]]]
set column_channels [list \
  west          [list [$die xMin] $west_end] \
  column_0_1    [list [lindex [edges 0] 2] [lindex [edges 1] 0]] \
  centre        [list [lindex [edges 1] 2] [lindex [edges 2] 0]] \
  column_2_3    [list [lindex [edges 2] 2] [lindex [edges 3] 0]] \
  east          [list [lindex [edges 3] 2] [$die xMax]]]

proc region_of {x y} {
  foreach {name span} $::row_channels {
    if {$y >= [lindex $span 0] && $y < [lindex $span 1]} { return $name }
  }
  foreach {name span} $::column_channels {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { return $name }
  }
  return slices
}

# ----------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------

# Each region's figures are split by direction. Over the slices M7 is open
# to the top, and so is M6 between the slice's own shapes where the abstract
# comes from the routed slice. M2 to M5 are closed: a route that crosses a
# slice on them is counted as its own row, since it shows a detour that the
# channels could not take, not a shortage of M6 or M7.
set grid  [$block getGCellGrid]
set xs    [$grid getGridX]
set ys    [$grid getGridY]
set tech  [ord::get_db_tech]
set regions {north mid south west column_0_1 centre column_2_3 east slices slices_closed}
set totals {}
foreach name $regions {
  dict set totals $name {demand 0 capacity 0 horizontal 0 vertical 0 cells 0}
}
# Each row channel's use of each horizontal layer, against the capacity
# that the layer adjustment leaves
set row_layers {}
foreach name {north mid south} {
  foreach layer_name {M2 M4 M6} {
    dict set row_layers $name $layer_name {demand 0 capacity 0}
  }
}
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer     [$tech findLayer $layer_name]
  set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "horizontal" : "vertical"}]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
      set room   [$grid getCapacity $layer $i $j]
      set used   [$grid getUsage $layer $i $j]
      set region [region_of $x $y]
      if {$region eq "slices" && $layer_name ni {M6 M7}} { set region slices_closed }
      if {[dict exists $row_layers $region $layer_name]} {
        dict with row_layers $region $layer_name {
          set demand   [expr {$demand + $used}]
          set capacity [expr {$capacity + $room}]
        }
      }
      dict with totals $region {
        set demand   [expr {$demand + $used}]
        set capacity [expr {$capacity + $room}]
        if {$used > $room} {
          set $direction [expr {[set $direction] + $used - $room}]
          incr cells
        }
      }
    }
  }
}

# Guides and slice boxes for the count of wires across the channel cuts
write_guides $::env(CONGESTION_GUIDES)
set boxes [open $::env(CONGESTION_SLICES) w]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach slice {0 1 2 3 4 5 6 7} {
  puts $boxes "u_slice_$slice [edges $slice]"
}
close $boxes

set report [open $::env(CONGESTION_TABLE) w]
puts $report [format "%-14s %10s %10s %10s %10s %10s %14s" region demand capacity overflow horizontal vertical overflow_gcells]
foreach name $regions {
  dict with totals $name {
    puts $report [format "%-14s %10.0f %10.0f %10.0f %10.0f %10.0f %14d" $name $demand $capacity \
      [expr {$horizontal + $vertical}] $horizontal $vertical $cells]
  }
}
puts $report ""
puts $report [format "%-14s %-6s %10s %10s %8s" channel layer demand capacity use]
foreach name {north mid south} {
  foreach layer_name {M2 M4 M6} {
    dict with row_layers $name $layer_name {
      puts $report [format "%-14s %-6s %10.0f %10.0f %7.1f%%" $name $layer_name $demand $capacity \
        [expr {$capacity > 0 ? 100.0 * $demand / $capacity : 0}]]
    }
  }
}
close $report
puts [read [open $::env(CONGESTION_TABLE)]]
