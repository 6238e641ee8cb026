# ----------------------------------------------------------------------
# clock_tree.tcl       Core clock trunk, branches and cluster taps
# ----------------------------------------------------------------------

namespace eval clock_tree {
  variable block [ord::get_db_block]
  variable dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  variable cells {}
  variable depth {}
  variable place_of {}
  variable chain_nets {}
  variable taken {}
}

proc clock_tree::um {value} {
  variable dbu
  expr {double($value) / $dbu}
}

proc clock_tree::centre {box} {
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One clock cell at (x, y) um, snapped to the site grid; the legalizer
# moves it to a free site later.
#
# Buffers of the tree stand at least CTS_STACK_ROWS rows apart within
# 10 um of x, each on the free row nearest its point, alternately above
# and below it. The paths of the bins that one branch buffer feeds leave
# it together and share their channels, so their first buffers, and often
# their second and third, fall on one point each. Put there together, the
# legalizer lines them up in that point's row, whose supply rails then
# carry up to eight BUFx12 feeds to the channel's strap, past the 3% drop
# limit on VDD. At two rows apart, no two share a VDD or a VSS rail.
proc clock_tree::stack {x y} {
  variable taken
  set rows [expr {[info exists ::env(CTS_STACK_ROWS)] ? $::env(CTS_STACK_ROWS) : 0}]
  if {$rows < 1} { return $y }
  set column [expr {round($x / 10.0)}]
  set row [expr {round($y / 0.270)}]
  for {set step 0} {1} {incr step} {
    set try [expr {$row + $rows * (($step + 1) / 2) * ($step % 2 ? 1 : -1)}]
    set free 1
    for {set near [expr {$try - $rows + 1}]} {$near < $try + $rows} {incr near} {
      if {[dict exists $taken [list $column $near]]} { set free 0 }
    }
    if {$free} break
  }
  dict set taken [list $column $try] 1
  expr {$try * 0.270}
}

proc clock_tree::place {inst x y} {
  variable dbu
  set site_x [expr {round($x / 0.054) * 54 * $dbu / 1000}]
  set site_y [expr {round($y / 0.270) * 270 * $dbu / 1000}]
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
}

# A buffer's output net keeps its count of buffers from the clock pin and
# its place, from which the bins choose their feed.
proc clock_tree::buffer {name master input x y} {
  variable block
  variable cells
  variable depth
  variable place_of
  variable chain_nets
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set y [stack $x $y]
  place $inst $x $y
  lappend cells $name
  set before [expr {[dict exists $depth [$input getName]] ? [dict get $depth [$input getName]] : 0}]
  dict set depth [$output getName] [expr {$before + 1}]
  dict set place_of [$output getName] [list $x $y]
  lappend chain_nets $output
  return $output
}

# Buffers from (x0, y0) to (x1, y1), first along x, then along y, at most
# step um apart, the last one at the end point
proc clock_tree::chain {name master input x0 y0 x1 y1 step} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count  [expr {max(1, int(ceil($length / $step)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set walked  [expr {$length * $index / $count}]
    set along_x [expr {min($walked, abs($x1 - $x0))}]
    set along_y [expr {$walked - $along_x}]
    set x [expr {$x0 + ($x1 > $x0 ? $along_x : -$along_x)}]
    set y [expr {$y0 + ($y1 > $y0 ? $along_y : -$along_y)}]
    set net [buffer ${name}_$index $master $net $x $y]
  }
  return $net
}

proc clock_tree::move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Register, latch and block clock pins on a net, and the clock gates,
# buffers and the mux that pass the clock on
proc clock_tree::loads {net} {
  set sinks {}
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match {ICG*} [[[$iterm getInst] getMaster] getName]] ||
        [string match {BUF*} [[[$iterm getInst] getMaster] getName]] ||
        [string match {AO22*} [[[$iterm getInst] getMaster] getName]]} {
      lappend others $iterm
    } else {
      lappend sinks $iterm
    }
  }
  list $sinks $others
}

# ----------------------------------------------------------------------
# Floorplan queries
# ----------------------------------------------------------------------

set clock_tree::master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUF)]
set clock_tree::step   $::env(CTS_TRUNK_STEP)
set clock_tree::root   [[$clock_tree::block findBTerm clk_core] getNet]

set clock_tree::slices {}
foreach inst [$clock_tree::block getInsts] {
  if {[regexp {^u_slice_([0-9]+)$} [$inst getName] -> index]} {
    dict set clock_tree::slices $index $inst
  }
}

# Mid channel between the two slice rows, clock port on the south edge
set die_middle   [clock_tree::um [expr {[[$clock_tree::block getDieArea] yMax] / 2}]]
set south_bottom 1e9
set south_top    0
set north_bottom 1e9
set north_top    0
dict for {index inst} $clock_tree::slices {
  set box [$inst getBBox]
  if {[clock_tree::um [$box yMax]] < $die_middle} {
    set south_top    [expr {max($south_top, [clock_tree::um [$box yMax]])}]
    set south_bottom [expr {min($south_bottom, [clock_tree::um [$box yMin]])}]
  } else {
    set north_bottom [expr {min($north_bottom, [clock_tree::um [$box yMin]])}]
    set north_top    [expr {max($north_top, [clock_tree::um [$box yMax]])}]
  }
}
set mid_y [expr {($south_top + $north_bottom) / 2}]
lassign [clock_tree::centre [[lindex [[$clock_tree::block findBTerm clk_core] getBPins] 0] getBBox]] port_x port_y

# The channel beside each slice's clock pin: halfway between the pin and
# the facing edge of the next slice
set channel_x {}
dict for {index inst} $clock_tree::slices {
  lassign [clock_tree::centre [[$inst findITerm clk_core] getBBox]] pin_x pin_y
  set facing {}
  dict for {other other_inst} $clock_tree::slices {
    set box [$other_inst getBBox]
    foreach edge [list [clock_tree::um [$box xMin]] [clock_tree::um [$box xMax]]] {
      set gap [expr {abs($edge - $pin_x)}]
      if {$gap > 1 && $gap < 20} { lappend facing $edge }
    }
  }
  if {![llength $facing]} { error "clock tree: no channel beside the clock pin of slice $index" }
  dict set channel_x $index [expr {($pin_x + [lindex [lsort -real $facing] 0]) / 2}]
  dict set pin_at $index [list $pin_x $pin_y]
}

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

# From the clock pin up the centre channel to the mid channel, shared by
# every slice and cluster. The first buffer stands at the pin, so that the
# port's driver (a BUFx2 in the constraints) sees only its input. Driving
# the first step of wire itself, it would take longer than a trunk buffer,
# which takes 40 to 55 ps at SS.
set port_feed [clock_tree::buffer clock_trunk_0 $clock_tree::master $clock_tree::root \
  $port_x [expr {$port_y + 2}]]
set hub [clock_tree::chain clock_trunk $clock_tree::master $port_feed \
  $port_x [expr {$port_y + 2}] $port_x $mid_y $clock_tree::step]
set trunk_feeds $clock_tree::chain_nets

# ----------------------------------------------------------------------
# Branches and taps
# ----------------------------------------------------------------------

# One branch along the mid channel to each slice column channel, shared by
# the north and south slice of that column, then one up or down the
# channel to each slice's tap beside its clock pin.
set column_net {}
set column_feeds {}
foreach x [lsort -unique -real [dict values $channel_x]] {
  set name clock_branch_[llength [dict keys $column_net]]
  set clock_tree::chain_nets {}
  if {abs($x - $port_x) < 1} {
    dict set column_net $x $hub
  } else {
    dict set column_net $x [clock_tree::chain $name $clock_tree::master $hub $port_x $mid_y $x $mid_y $clock_tree::step]
  }
  dict set column_feeds $x [concat [list $hub] $clock_tree::chain_nets]
}

set tap_net {}
set feeds {}
dict for {index inst} $clock_tree::slices {
  set x [dict get $channel_x $index]
  lassign [dict get $pin_at $index] pin_x pin_y
  set clock_tree::chain_nets {}
  set tap [clock_tree::chain clock_tap_$index $clock_tree::master [dict get $column_net $x] \
    $x $mid_y $x $pin_y $clock_tree::step]
  clock_tree::move_pin [$inst findITerm clk_core] $tap
  dict set tap_net $index $tap
  dict set feeds $index [concat [dict get $column_feeds $x] $clock_tree::chain_nets]
}

# ----------------------------------------------------------------------
# Clusters and their roots
# ----------------------------------------------------------------------

# A top register or gate joins the cluster of the slice whose clock pin is
# nearest, so that its clock shares that slice's branch. Each cluster is
# cut into bins of CTS_BIN_SIZE um, and each bin gets a root in the
# channel next to its registers, fed from that slice's branch along the
# channels.
proc clock_tree::nearest_pin {x y} {
  variable pins
  set best {}
  dict for {index point} $pins {
    lassign $point pin_x pin_y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $index $distance] }
  }
  lindex $best 0
}
set clock_tree::pins $pin_at

proc clock_tree::bin_of {x y} {
  set size $::env(CTS_BIN_SIZE)
  list [nearest_pin $x $y] [expr {int($x / $size)}] [expr {int($y / $size)}]
}

# Nearest point in a channel: a point inside a slice goes out to the
# centre line of the channel beyond its nearest edge.
proc clock_tree::channel_point {x y} {
  variable slices
  dict for {index inst} $slices {
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] [expr {$x0 - 6}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 6}] $y] \
                    [list [expr {$y - $y0}] $x [expr {$y0 - 6}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 6}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    return [list [expr {max($x, 2)}] [expr {max($y, 2)}]]
  }
  list $x $y
}

# Buffers along a path of points: the first at its start, so that the
# branch it leaves sees a short stub, then at most step um apart, the last
# one short of the end, where the caller puts the root. CTS_FEED_OFFSET
# moves the first buffer that many um along the path (up to half a step),
# which spreads the first buffers of the bins of one branch.

proc clock_tree::path {name master input points step} {
  set lengths {}
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lappend lengths [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  set total [tcl::mathop::+ 0.0 {*}$lengths]
  set count [expr {max(1, int(ceil($total / $step)))}]
  set net $input
  set offset [expr {[info exists ::env(CTS_FEED_OFFSET)] ? $::env(CTS_FEED_OFFSET) : 0.0}]
  for {set index 0} {$index < $count} {incr index} {
    set walked [expr {$index == 0 ? min($offset, $total / $count / 2.0) : $total * $index / $count}]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] length $lengths {
      if {$walked <= $length || $b eq [lindex $points end]} break
      set walked [expr {$walked - $length}]
    }
    set share [expr {$length > 0 ? min(1.0, $walked / $length) : 0.0}]
    set x [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}]
    set y [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]
    set net [buffer ${name}_[expr {$index + 1}] $master $net $x $y]
  }
  return $net
}

# Horizontal channels: south, mid and north
set die_top [clock_tree::um [[$clock_tree::block getDieArea] yMax]]
set horizontal [list [expr {$south_bottom / 2}] $mid_y [expr {($north_top + $die_top) / 2}]]

lassign [clock_tree::loads $clock_tree::root] root_sinks root_others
set bins {}
foreach iterm $root_sinks {
  lassign [clock_tree::centre [[$iterm getInst] getBBox]] x y
  dict lappend bins [clock_tree::bin_of $x $y] [list $iterm $x $y 1]
}

# Each clock gate is copied once for every further bin that its registers
# fall in, and each copy stands at the centre of its registers.
set gate_count 0
set copy_count 0
foreach iterm $root_others {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  set groups {}
  foreach load [$output getITerms] {
    if {![$load isInputSignal]} continue
    lassign [clock_tree::centre [[$load getInst] getBBox]] x y
    dict lappend groups [clock_tree::bin_of $x $y] [list $load $x $y]
  }
  set order [lsort -integer -decreasing -index 0 [lmap {key members} $groups {list [llength $members] $key $members}]]
  set first 1
  foreach group $order {
    lassign $group - bin members
    set x [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]] / [llength $members]}]
    if {$first} {
      set gate $inst
      set first 0
    } else {
      set suffix [join $bin _]
      set gate [odb::dbInst_create $clock_tree::block [$inst getMaster] "[$inst getName]_bin$suffix"]
      set net [odb::dbNet_create $clock_tree::block "[$output getName]_bin$suffix"]
      foreach pin {ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $net
      foreach member $members { clock_tree::move_pin [lindex $member 0] $net }
      incr copy_count
    }
    clock_tree::place $gate $x $y
    dict lappend bins $bin [list [$gate findITerm CLK] $x $y [llength $members]]
  }
  incr gate_count
}
utl::info FLW 102 "Clock tree: $gate_count clock gates, $copy_count copies for further bins."

# A bin with more than CTS_BIN_SINKS registers, those behind its gates
# included, is halved across its longer side until each part has fewer,
# so that no bin's own tree is much deeper than the others.
proc clock_tree::split {members limit} {
  set weight [tcl::mathop::+ {*}[lmap member $members {lindex $member 3}]]
  if {$weight <= $limit || [llength $members] < 2} { return [list $members] }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $members]
  set half 0
  set count 0
  foreach member $sorted {
    if {$half + [lindex $member 3] > $weight / 2 && $count} break
    incr half [lindex $member 3]
    incr count
  }
  concat [split [lrange $sorted 0 [expr {$count - 1}]] $limit] [split [lrange $sorted $count end] $limit]
}

set parts {}
dict for {bin members} $bins {
  set index 0
  foreach part [clock_tree::split $members $::env(CTS_BIN_SINKS)] {
    dict set parts [concat $bin $index] $part
    incr index
  }
}
set bins $parts

# Bin roots, each fed from the buffer of its slice's branch that reaches
# it through the fewest buffers: along the feed's channel to the nearest
# horizontal channel, along it, then into the root's own channel.
proc clock_tree::route {from to horizontal} {
  lassign $from feed_x feed_y
  lassign $to root_x root_y
  if {abs($root_x - $feed_x) < 8} {
    return [list $from [list $feed_x $root_y] $to]
  }
  set best {}
  foreach channel_y $horizontal {
    set length [expr {abs($feed_y - $channel_y) + abs($root_y - $channel_y)}]
    if {$best eq "" || $length < [lindex $best 1]} { set best [list $channel_y $length] }
  }

  # A root that stands in a horizontal channel is reached along it. By the
  # shorter way round, the last leg crosses a slice, and the legalizer then
  # moves its buffers out to the west channel, which makes the roots of the
  # north-west bins late.
  foreach channel_y $horizontal {
    if {abs($root_y - $channel_y) < 7} { set best [list $channel_y 0] }
  }
  set channel_y [lindex $best 0]
  list $from [list $feed_x $channel_y] [list $root_x $channel_y] $to
}

proc clock_tree::length {points} {
  set total 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set total [expr {$total + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  return $total
}

# A feed is judged by an estimate of the arrival at the bin's registers:
# CTS_STAGE_DELAY a buffer, and CTS_BIN_DELAY for the bin's own tree and
# gate. A slice's registers come CTS_STAGE_DELAY a buffer and its own
# insertion after the clock pin. Each bin takes the feed whose estimate
# comes nearest to the latest of the earliest estimates less
# CTS_FEED_MARGIN, from below, so that the pads after the tree stay few.
# The estimate reads a slice about 20 ps earlier than a bin against the
# built tree, so a bin whose estimate reached the latest came after the
# slices and raised the balance's target for every branch.
set stage_delay $::env(CTS_STAGE_DELAY)
set bin_delay   $::env(CTS_BIN_DELAY)
set choices {}
set latest 0.0
dict for {index net} $tap_net {
  set latest [expr {max($latest, $stage_delay * [dict get $clock_tree::depth [$net getName]] + $::env(TOP_SLICE_INSERTION))}]
}
dict for {bin members} $bins {
  lassign $bin cluster
  set x [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]] / [llength $members]}]
  lassign [clock_tree::channel_point $x $y] root_x root_y
  set options {}
  foreach feed [dict get $feeds $cluster] {
    set name [$feed getName]
    set points [clock_tree::route [dict get $clock_tree::place_of $name] [list $root_x $root_y] $horizontal]
    set stages [expr {[dict get $clock_tree::depth $name] + ceil([clock_tree::length $points] / $clock_tree::step) + 1}]
    lappend options [list [expr {$stage_delay * $stages + $bin_delay}] $feed $points]
  }
  set options [lsort -real -index 0 $options]
  set latest [expr {max($latest, [lindex $options 0 0])}]
  dict set choices $bin [list $root_x $root_y $options]
}

set bin_nets {}
set moved 0
dict for {bin members} $bins {
  lassign $bin cluster
  lassign [dict get $choices $bin] root_x root_y options
  set best [lindex $options 0]
  foreach option $options {
    if {[lindex $option 0] <= $latest - $::env(CTS_FEED_MARGIN)} { set best $option }
  }
  lassign $best - feed_net points
  set name clock_bin_[join $bin _]
  set feed [clock_tree::path ${name}_feed $clock_tree::master $feed_net $points $clock_tree::step]
  set net [clock_tree::buffer $name $clock_tree::master $feed $root_x $root_y]
  foreach member $members {
    clock_tree::move_pin [lindex $member 0] $net
    incr moved
  }
  dict set bin_nets $bin $net
}
utl::info FLW 101 "Clock tree: $moved registers and gates in [dict size $bin_nets] bins."

# ----------------------------------------------------------------------
# Ring branch
# ----------------------------------------------------------------------

# In shift and tap the ring registers take clk_core through the test clock
# mux. The mux stands at the centre of the ring registers, and its core
# input is fed from the buffer of the trunk or of the nearest slice's
# branch that reaches it through the fewest buffers. The ring's own tree
# below the mux is the deepest branch, with more than twice the delay of
# a bin (about 100 ps), so the mux takes the trunk below the hub where
# that is shorter, and the balance after the tree delays it to the core's
# arrival. Fed from the hub, the ring would set the balance's target above
# every other branch.
set mux [$clock_tree::block findInst u_test/u_ring_clock_mux/u_mux]
set ring_points {}
foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} { lappend ring_points [clock_tree::centre [[$iterm getInst] getBBox]] }
}
set mux_x [expr {[tcl::mathop::+ {*}[lmap point $ring_points {lindex $point 0}]] / [llength $ring_points]}]
set mux_y [expr {[tcl::mathop::+ {*}[lmap point $ring_points {lindex $point 1}]] / [llength $ring_points]}]
lassign [clock_tree::channel_point $mux_x $mux_y] mux_x mux_y
clock_tree::place $mux $mux_x $mux_y
set best {}
foreach feed [concat $trunk_feeds [dict get $feeds [clock_tree::nearest_pin $mux_x $mux_y]]] {
  set name [$feed getName]
  set points [clock_tree::route [dict get $clock_tree::place_of $name] [list $mux_x $mux_y] $horizontal]
  set stages [expr {[dict get $clock_tree::depth $name] + ceil([clock_tree::length $points] / $clock_tree::step)}]
  if {$best eq "" || $stages < [lindex $best 0]} { set best [list $stages $feed $points] }
}
lassign $best - feed_net points
set ring_net [clock_tree::path clock_ring $clock_tree::master $feed_net $points $clock_tree::step]
clock_tree::move_pin [$mux findITerm A1] $ring_net

# ----------------------------------------------------------------------
# Checks and the builder's nets
# ----------------------------------------------------------------------

set left [lmap iterm [$clock_tree::root getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clock_trunk_0"} { $iterm getName / } else continue
}]
if {[llength $left]} {
  error "clock tree: [llength $left] loads left on clk_core, such as [lrange $left 0 4]"
}
set_dont_touch [lmap name $clock_tree::cells {get_cells $name}]

# The builder makes the trees below the bin roots, through the gates, and
# those of the ring mux and the TAP clock.
set clock_tree::builder_nets [concat [lmap net [dict values $bin_nets] {$net getName}] \
  [[[$mux findITerm Y] getNet] getName] [[[$clock_tree::block findBTerm tck] getNet] getName]]
utl::info FLW 103 "Clock tree: [llength $clock_tree::cells] trunk, branch and tap cells, [llength $clock_tree::builder_nets] nets for the builder."
