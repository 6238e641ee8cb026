# ----------------------------------------------------------------------
# taps.tcl             Taps in row segments that stock insertion skips
# ----------------------------------------------------------------------

# Stock tap insertion leaves short row segments beside macros without a
# tap, so cells placed there have no well tie within reach. Put a tap in
# the middle of every row segment that has none, and return the count.
proc tap_empty_row_segments {master_name prefix} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set width  [$master getWidth]

  set taps_by_row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }

  set added 0
  foreach row [$block getRows] {
    set box   [$row getBBox]
    set x_min [$box xMin]
    set x_max [$box xMax]
    set y     [$box yMin]
    set taps  {}
    if {[dict exists $taps_by_row $y]} {
      set taps [dict get $taps_by_row $y]
    }
    set covered 0
    foreach x $taps {
      if {$x >= $x_min && $x + $width <= $x_max} {
        set covered 1
        break
      }
    }
    if {$covered} continue

    set site_width [[$row getSite] getWidth]
    set sites      [expr {($x_max - $x_min) / $site_width}]
    set x          [expr {$x_min + ($sites / 2) * $site_width}]
    set inst [odb::dbInst_create $block $master "${prefix}_[$row getName]_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    dict lappend taps_by_row $y $x
    incr added
  }
  return $added
}
