# ----------------------------------------------------------------------
# place_groups.tcl     Top groups moved beside the slices they serve
# ----------------------------------------------------------------------

# Global placement puts the fill output registers of every column pair at
# the west edge, beside the fill queue, and those of pair 1 then reach
# slice 3's pins through nearly a period of buffers. The builder's own
# tree hides this by clocking the slices' pins late, and the balanced tree
# does not. The groups below are therefore moved after global placement,
# ahead of repair and legalization.

namespace eval place_groups {
  variable block [ord::get_db_block]
  variable dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  variable halo  1.08
  variable fill  0.35
}

proc place_groups::um {value} {
  variable dbu
  expr {double($value) / $dbu}
}

proc place_groups::box_of {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }
}

proc place_groups::mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# Slice pins on a group's nets, followed through the buffers and inverters
# that placement left on them. Clock, reset and scan enable nets reach
# every slice, so nets of more than 32 pins are left out.
proc place_groups::slice_pins {insts} {
  set queue {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 32} continue
      lappend queue [list $net 0]
    }
  }

  set points {}
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match u_slice_* [$inst getName]]} {
        set pin [$iterm getBBox]
        lappend points [list [um [expr {([$pin xMin] + [$pin xMax]) / 2}]] \
          [um [expr {([$pin yMin] + [$pin yMax]) / 2}]] [$inst getName]]
      } elseif {$depth < 8 && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach pass [$inst getITerms] {
          set next [$pass getNet]
          if {$next ne "NULL" && $next ne $net && [$next getSigType] ni {POWER GROUND}} {
            lappend queue [list $next [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $points
}

# The channel above or below the slice edge that holds a pin, between the
# nearest slice edges or the rows' ends, less the halo
proc place_groups::channel {x y} {
  variable block
  variable halo
  set die  [$block getDieArea]
  set low  [um [$die yMin]]
  set high 0
  foreach row [$block getRows] { set high [expr {max($high, [um [[$row getBBox] yMax]])}] }

  set on_edge 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x < $x0 || $x > $x1} continue
    if {abs($y - $y0) < 0.5 || abs($y - $y1) < 0.5} { set on_edge 1 }
    if {$y1 <= $y + 0.5} { set low  [expr {max($low, $y1)}] }
    if {$y0 >= $y - 0.5} { set high [expr {min($high, $y0)}] }
  }
  if {!$on_edge} { error "place groups: pin at ($x, $y) is on no north or south slice edge" }
  list [um [$die xMin]] [expr {$low + $halo}] [um [$die xMax]] [expr {$high - $halo}]
}

# A group goes to the pins of the slice, among those that take most of its
# pins, that lies nearest to where global placement put it. For a group
# that feeds two slices that is the first along the row bus, which then
# passes that slice's pins only once.
proc place_groups::slice_of {name insts} {
  set points [slice_pins $insts]
  if {![llength $points]} { error "place groups: $name drives no slice pin" }
  set placed_x [mean [lmap inst $insts { lassign [box_of $inst] x0 - x1 -; expr {($x0 + $x1) / 2} }]]
  set placed_y [mean [lmap inst $insts { lassign [box_of $inst] - y0 - y1; expr {($y0 + $y1) / 2} }]]

  set counts {}
  foreach point $points { dict incr counts [lindex $point 2] }
  set most [tcl::mathfunc::max {*}[dict values $counts]]
  set best {}
  foreach point $points {
    lassign $point x y slice
    if {[dict get $counts $slice] < $most / 2} continue
    set distance [expr {abs($x - $placed_x) + abs($y - $placed_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $slice $x $y] }
  }
  lassign $best - slice pin_x pin_y
  set slice_points [lsearch -all -inline -index 2 $points $slice]
  list $slice $pin_x $pin_y [mean [lmap point $slice_points {lindex $point 0}]]
}

# Cells keep their order, scaled into a part of the channel that holds
# them at the fill ratio, across its full depth and centred on the anchor
# along it.
proc place_groups::move {name insts channel anchor target} {
  variable fill
  lassign $channel channel_x0 channel_y0 channel_x1 channel_y1
  set xs {}
  set ys {}
  set area 0.0
  foreach inst $insts {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend xs [expr {($x0 + $x1) / 2}]
    lappend ys [expr {($y0 + $y1) / 2}]
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }

  set length [expr {$area / $fill / ($channel_y1 - $channel_y0)}]
  set centre [expr {min(max($anchor, $channel_x0 + $length / 2), $channel_x1 - $length / 2)}]
  lassign [list [expr {$centre - $length / 2}] $channel_y0 [expr {$centre + $length / 2}] $channel_y1] \
    box_x0 box_y0 box_x1 box_y1

  set low_x  [tcl::mathfunc::min {*}$xs]
  set low_y  [tcl::mathfunc::min {*}$ys]
  set span_x [expr {max([tcl::mathfunc::max {*}$xs] - $low_x, 1e-3)}]
  set span_y [expr {max([tcl::mathfunc::max {*}$ys] - $low_y, 1e-3)}]
  foreach inst $insts x $xs y $ys {
    set new_x [expr {$box_x0 + ($x - $low_x) / $span_x * ($box_x1 - $box_x0)}]
    set new_y [expr {$box_y0 + ($y - $low_y) / $span_y * ($box_y1 - $box_y0)}]
    $inst setLocation [expr {round($new_x / 0.054) * 54}] [expr {round($new_y / 0.270) * 270}]
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 121 [format "Place groups: %s, %d cells, %.1f um2, beside %s at x %.1f to %.1f, y %.1f to %.1f." \
    $name [llength $insts] $area $target $box_x0 $box_x1 $box_y0 $box_y1]
}

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

# Fill output registers of each column pair, at the NoC pins of the
# pair's first slice along the row bus. Moving the drain FIFOs to their
# own slices' pins as well crowds the south channel and doubles the first
# global route's overflow.
set groups {}
foreach inst [$place_groups::block getInsts] {
  if {[regexp {^(u_noc/g_fill_out\[[0-9]+\])} [string map {\\ {}} [$inst getName]] -> group]} {
    dict lappend groups $group $inst
  }
}
if {[dict size $groups] != 4} {
  error "place groups: [dict size $groups] fill output groups found, 4 expected"
}
dict for {name insts} $groups {
  lassign [place_groups::slice_of $name $insts] slice pin_x pin_y anchor_x
  place_groups::move $name $insts [place_groups::channel $pin_x $pin_y] $anchor_x $slice
}
