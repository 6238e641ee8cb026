# ----------------------------------------------------------------------
# slices.tcl           Place the eight slice partitions
# ----------------------------------------------------------------------

# Slice s stands in column s % 4. The north row (slices 0 to 3) is upright
# and the south row is mirrored top to bottom, so that both rows' south
# edges face the mid channel. Columns 2 and 3 are also mirrored left to
# right, so that every inner side edge faces the centre channel.

set block [ord::get_db_block]
set slice_size_um $::env(SLICE_SIZE)
source $::env(TOP_ROOT)/flow/dmu/geometry.tcl

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dmu_slice"} continue
  if {![regexp {^u_slice_([0-7])$} [$inst getName] -> slice]} {
    error "unexpected slice instance [$inst getName]"
  }
  set column [expr {$slice % 4}]
  set north  [expr {$slice < 4}]
  set x [expr {[lindex $slice_x $column] / 1000.0}]
  set y [expr {($north ? $north_y : $south_y) / 1000.0}]
  set orientation [lindex {{MX R180} {R0 MY}} $north [expr {$column >= 2}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Slice edges and channels
set dbu [$block getDbUnitsPerMicron]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_macros]] {
  set box [$inst getBBox]
  puts [format "slice %-10s %-5s x %8.3f to %8.3f  y %8.3f to %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
