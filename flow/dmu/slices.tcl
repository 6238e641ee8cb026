# ----------------------------------------------------------------------
# slices.tcl           Place the eight slice partitions
# ----------------------------------------------------------------------

# Slice s stands in column s % 4. The north row (slices 0 to 3) is upright
# and the south row is mirrored top to bottom, so that both rows' south
# edges face the mid channel. Columns 2 and 3 are also mirrored left to
# right, so that every inner side edge faces the centre channel.

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set channel $::env(CHANNEL_UM)

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dmu_slice"} continue
  if {![regexp {^u_slice_([0-7])$} [$inst getName] -> slice]} {
    error "unexpected slice instance [$inst getName]"
  }
  set master [$inst getMaster]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]

  set column [expr {$slice % 4}]
  set north  [expr {$slice < 4}]
  set x [expr {$channel + $column * ($width + $channel)}]
  set y [expr {$north ? 2 * $channel + $height : $channel}]

  set orientation [lindex {{MX R180} {R0 MY}} $north [expr {$column >= 2}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Report where each slice landed, since place_macro snaps to the tracks
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_macros]] {
  set box [$inst getBBox]
  puts [format "slice %-10s %-5s x %8.3f to %8.3f  y %8.3f to %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
