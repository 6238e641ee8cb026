# ----------------------------------------------------------------------
# floorplan.tcl        Slices first, then the pins that follow them
# ----------------------------------------------------------------------

source $::env(TOP_ROOT)/flow/dmu/slices.tcl
source $::env(TOP_ROOT)/flow/dmu/pins.tcl

# North edge rows
# The north pins on M7 stop the M7 straps short of the two top rows, whose
# rails are then fed only between the pin groups, too sparsely for the
# IR-drop limit. Those rows are removed.
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]
foreach row [$block getRows] {
  set height [[$row getSite] getHeight]
  if {[[$row getBBox] yMin] >= $die_top - 2 * $height} {
    odb::dbRow_destroy $row
  }
}
