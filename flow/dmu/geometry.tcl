# ----------------------------------------------------------------------
# geometry.tcl         Slice origins and die size from the slice size
# ----------------------------------------------------------------------

# Read by the floorplan, and run by tclsh with the slice's width and
# height in um to print the die's width and height.
#
# A slice origin lies on the site grid (0.054 by 0.27 um) and puts the
# slice's pins on the top's M4 and M5 tracks (0.048 um pitch, 0.012 um
# offset in both the slice and the top). A mirrored slice needs its far
# edge on that track grid instead, so its origin takes another residue.
# Each channel is the widest that these grids allow up to 12 um.

set channel_limit   12000
set east_channel    4000
set site_width      54
set row_height      270
set ::track_pitch   48
set ::track_offset  12

# Lowest origin at or above floor, on the site grid, with its pins on
# tracks when the slice is mirrored (1) across this axis or not (0)
proc slice_origin {floor grid size mirrored} {
  set residue [expr {$mirrored ? (2 * $::track_offset - $size) % $::track_pitch : 0}]
  set origin [expr {($floor + $grid - 1) / $grid * $grid}]
  while {($origin - $residue) % $::track_pitch} { incr origin $grid }
  return $origin
}

# Highest such origin at or below ceiling
proc slice_origin_below {ceiling grid size mirrored} {
  set origin [slice_origin [expr {$ceiling - 2 * $grid * $::track_pitch}] $grid $size $mirrored]
  set step   [expr {$grid * $::track_pitch / [gcd $grid $::track_pitch]}]
  while {$origin + $step <= $ceiling} { incr origin $step }
  return $origin
}

proc gcd {a b} {
  while {$b} { lassign [list $b [expr {$a % $b}]] a b }
  return $a
}

# Slice size in nm
if {![info exists slice_size_um]} { set slice_size_um $argv }
lassign [lmap um $slice_size_um { expr {round($um * 1000)} }] slice_width slice_height

# Columns from the west: 0 and 1 upright, 2 and 3 mirrored left to right
set slice_x {}
set edge 0
foreach mirrored {0 0 1 1} {
  set x [slice_origin_below [expr {$edge + $channel_limit}] $site_width $slice_width $mirrored]
  lappend slice_x $x
  set edge [expr {$x + $slice_width}]
}
set die_width [expr {($edge + $east_channel + $site_width - 1) / $site_width * $site_width}]

# Rows from the south: the south row mirrored top to bottom
set south_y [slice_origin_below $channel_limit $row_height $slice_height 1]
set north_y [slice_origin_below [expr {$south_y + $slice_height + $channel_limit}] $row_height $slice_height 0]
set top     [expr {$north_y + $slice_height}]
set die_height [expr {($top + $channel_limit) / $row_height * $row_height}]

if {[info exists argv0] && [file tail $argv0] eq "geometry.tcl"} {
  puts [format "%.3f %.3f" [expr {$die_width / 1000.0}] [expr {$die_height / 1000.0}]]
}
