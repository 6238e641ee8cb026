# ----------------------------------------------------------------------
# clock_rows.tcl       Clock buffers and gates on supply rails of their own
# ----------------------------------------------------------------------

# A BUFx12 of the clock tree draws about 12 to 22 uW and a clock gate
# about as much, against a fraction of a uW for most logic cells, and
# each draws it along its row's M1 and M2 rails to the nearest M7 strap of
# its net (pdn.tcl: 10.8 um apart). Where the builder puts a bin's root
# and its leaf buffers side by side in one row, that row's rails carry the
# current of all of them, and the drop on VSS there exceeds that at the
# slices' pins. So, after the tree and its balance, each clock buffer and
# gate that shares a supply rail with another one between two straps moves
# up or down by whole rows, at most CTS_ROW_SEARCH rows, to the nearest row
# whose rails no other such cell uses there, keeping its x. Adjacent rows
# share a rail, so two such cells stand at least two rows apart. The
# legalizer then puts each on a free site of its new row.

namespace eval clock_rows {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_pitch [expr {10.8 * $dbu}]
set strap_offset [expr {2.0 * $dbu}]
set search $::env(CTS_ROW_SEARCH)

set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set row_base [lindex [$first_row getOrigin] 1]

# Slices: no row stands under them
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc clock_rows::inside {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} { return 1 }
  }
  return 0
}

# The tree's own buffers first, then the builder's, then the gates
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match BUFx12* $master]} {
    lappend cells [list [expr {[string match clock_* [$inst getName]] ? 0 : 1}] $inst]
  } elseif {[string match ICG* $master]} {
    lappend cells [list 2 $inst]
  }
}
set cells [lsort -integer -index 0 $cells]

set taken {}
set moved 0
set stayed 0
foreach entry $cells {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set x [$box xMin]
  set interval [expr {int(floor((($x + $width / 2) - $strap_offset) / $strap_pitch))}]
  set row [expr {int(round(double([$box yMin] - $row_base) / $row_height))}]
  set found {}
  for {set step 0} {$step <= 2 * $search} {incr step} {
    set try [expr {$row + 2 * (($step + 1) / 2) * ($step % 2 ? 1 : -1)}]
    if {abs($try - $row) > $search} break
    if {$try < 0} continue
    set y [expr {$row_base + $try * $row_height}]
    if {[clock_rows::inside $x $y [expr {$x + $width}] [expr {$y + $row_height}] $slice_boxes]} continue
    set free 1
    foreach near [list [expr {$try - 1}] $try [expr {$try + 1}]] {
      if {[dict exists $taken [list $interval $near]]} { set free 0 }
    }
    if {$free} {
      set found $try
      break
    }
  }
  if {$found eq ""} {
    dict set taken [list $interval $row] 1
    incr stayed
    continue
  }
  dict set taken [list $interval $found] 1
  if {$found != $row} {
    $inst setLocation $x [expr {$row_base + $found * $row_height}]
    incr moved
  }
}
utl::info FLW 121 "Clock rows: [llength $cells] clock buffers and gates, $moved moved to rows of their own, $stayed left sharing a rail."
