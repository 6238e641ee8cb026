# ----------------------------------------------------------------------
# stitch.tcl           Stitch scan chains by placement
# ----------------------------------------------------------------------
#
# Settings, each set by the calling hook or left at its default
#   ::scan_chain_count       chains of a block without hardened blocks
#   ::scan_enable_port       scan enable port
#   ::scan_port_in           scan input ports (pattern)
#   ::scan_port_out          scan output ports (pattern)
#   ::scan_end_lockup        lockup latch ahead of each scan output port
#   ::scan_lockup_cell       lockup latch master
#   ::scan_block_chains      chain files of hardened blocks, by master
#   ::scan_block_clock       clock pin of the hardened blocks
#   ::scan_chain_file        chain definition written here
#
# Runs on a placed design: after the first global placement, or after the
# full one where every pin is placed at the floorplan and the flow skips
# the first.

source [file join [file dirname [info script]] procs.tcl]

if {![info exists ::scan_chain_count]}  { set ::scan_chain_count  4 }
if {![info exists ::scan_enable_port]}  { set ::scan_enable_port  scan_en }
if {![info exists ::scan_port_in]}      { set ::scan_port_in      {scan_in*} }
if {![info exists ::scan_port_out]}     { set ::scan_port_out     {scan_out*} }
if {![info exists ::scan_end_lockup]}   { set ::scan_end_lockup   1 }
if {![info exists ::scan_lockup_cell]}  { set ::scan_lockup_cell  DLLx1_ASAP7_75t_R }
if {![info exists ::scan_block_chains]} { set ::scan_block_chains {} }
if {![info exists ::scan_block_clock]}  { set ::scan_block_clock  clk_core }
if {![info exists ::scan_chain_file]}   { set ::scan_chain_file   [file join $::env(RESULTS_DIR) scan_chains.json] }

set scan_block [ord::get_db_block]
set scan_lockup_master [[ord::get_db] findMaster $::scan_lockup_cell]

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

# Element of a chain: kind, instance, input pin, output pin, block chain
proc scan_element {kind inst in_pin out_pin {chain {}}} {
  return [dict create kind $kind inst $inst in $in_pin out $out_pin chain $chain]
}

# Serpentine walk over cells {inst x y} in the frame (u across, v away
# from the pin edge); rising v when outbound, falling v when not
proc scan_serpentine {cells width height outbound} {
  set count [llength $cells]
  if {$count == 0} {
    return {}
  }
  set band [expr {max(1.0, sqrt(3.0 * max($width, 1.0) * max($height, 1.0) / $count))}]
  set keyed {}
  foreach cell $cells {
    lassign $cell inst u v
    set row [expr {int($v / $band)}]
    set along [expr {$row % 2 ? -$u : $u}]
    if {!$outbound} {
      set row   [expr {-$row}]
      set along [expr {-$along}]
    }
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach entry [lsort -real -index 1 $keyed] {
    lappend order $entry
  }
  set walk {}
  foreach entry [lsort -integer -index 0 $order] {
    lappend walk [lindex $entry 2]
  }
  return $walk
}

# Greedy walk over instances, each step to the nearest one left
proc scan_nearest_walk {insts point} {
  set left {}
  foreach inst $insts {
    lappend left [list $inst {*}[scan_centre $inst]]
  }
  lassign $point x y
  set walk {}
  while {[llength $left]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach cell $left {
      set distance [expr {abs([lindex $cell 1] - $x) + abs([lindex $cell 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend walk $inst
    set left [lreplace $left $best $best]
  }
  return $walk
}

# Lockup latch after a net, clocked by the launching cell's clock net
proc scan_add_lockup {block master input_net clock_net near name} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $input_net
  [$latch findITerm CLK] connect $clock_net
  set output [scan_new_net $block "${name}_q"]
  [$latch findITerm Q] connect $output
  scan_place_at $latch {*}[scan_centre $near]
  return $latch
}

# Chain the scan cells of a list after a net; returns the last output net
proc scan_connect_cells {cells net} {
  foreach inst $cells {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [scan_iterm_net $inst QN]
  }
  return $net
}

proc scan_json {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# ----------------------------------------------------------------------
# Scan cells
# ----------------------------------------------------------------------

# The flow may have buffered the enable since the swap. A scan flop whose
# enable is not found is a stitch fault, since it would be lost to test.
set scan_enable_nets [scan_nets_after [[$scan_block findBTerm $::scan_enable_port] getNet]]
set scan_cells {}
set scan_lost {}
foreach inst [$scan_block getInsts] {
  if {![scan_is_scan_flop [[$inst getMaster] getName]]} {
    continue
  }
  set enable_net [scan_iterm_net $inst SE]
  if {![dict exists $scan_enable_nets $enable_net] || [dict get $scan_enable_nets $enable_net]} {
    lappend scan_lost $inst
    continue
  }
  if {![$inst isPlaced]} {
    error "scan stitch: [$inst getName] is not placed; run the stitch after a global placement"
  }
  lappend scan_cells $inst
}
if {[llength $scan_lost]} {
  foreach inst [lrange $scan_lost 0 9] {
    set net    [scan_iterm_net $inst SE]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    set source [expr {$driver eq "NULL" ? "nothing" : [[[$driver getInst] getMaster] getName]}]
    puts "scan stitch: [$inst getName] has its enable from $source, not $::scan_enable_port itself"
  }
  error "scan stitch: [llength $scan_lost] scan flops are not on the $::scan_enable_port tree, or take it inverted"
}
puts "scan stitch: [llength $scan_cells] scan flops on the $::scan_enable_port tree"

set scan_ports_in  [scan_ports $scan_block $::scan_port_in]
set scan_ports_out [scan_ports $scan_block $::scan_port_out]

# Hardened blocks with scan ports of their own
set scan_blocks {}
foreach inst [$scan_block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[string match $::scan_port_in [$mterm getName]]} {
      lappend scan_blocks $inst
      break
    }
  }
}

set core [$scan_block getCoreArea]
set dbu  [$scan_block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set scan_chains {}

# ----------------------------------------------------------------------
# Block without hardened blocks: balanced strips, one chain each
# ----------------------------------------------------------------------

if {[llength $scan_blocks] == 0} {
  set chain_count $::scan_chain_count
  if {[llength $scan_ports_in] < $chain_count || [llength $scan_ports_out] < $chain_count} {
    error "scan stitch: $chain_count chains need as many $::scan_port_in and $::scan_port_out ports"
  }

  # Pin edge and strip direction
  set pin_points {}
  foreach bterm [concat [lrange $scan_ports_in 0 $chain_count-1] [lrange $scan_ports_out 0 $chain_count-1]] {
    if {[scan_port_placed $bterm]} {
      lappend pin_points [scan_centre $bterm]
    }
  }
  if {[llength $pin_points]} {
    set pin_x [expr {[tcl::mathop::+ {*}[lmap p $pin_points {lindex $p 0}]] / [llength $pin_points]}]
    set pin_y [expr {[tcl::mathop::+ {*}[lmap p $pin_points {lindex $p 1}]] / [llength $pin_points]}]
  } else {
    set pin_x [expr {($core_x0 + $core_x1) / 2}]
    set pin_y $core_y0
  }
  set edge_distance [dict create \
    south [expr {$pin_y - $core_y0}] north [expr {$core_y1 - $pin_y}] \
    west  [expr {$pin_x - $core_x0}] east  [expr {$core_x1 - $pin_x}]]
  set pin_edge [lindex [lsort -real -stride 2 -index 1 $edge_distance] 0]
  puts "scan stitch: scan pins on the $pin_edge edge"

  # Frame: u along the pin edge, v away from it
  set frame {}
  foreach inst $scan_cells {
    lassign [scan_centre $inst] x y
    switch $pin_edge {
      south { set u $x; set v [expr {$y - $core_y0}] }
      north { set u $x; set v [expr {$core_y1 - $y}] }
      west  { set u $y; set v [expr {$x - $core_x0}] }
      east  { set u $y; set v [expr {$core_x1 - $x}] }
    }
    lappend frame [list $inst $u $v]
  }
  set frame [lsort -real -index 1 $frame]
  set depth [expr {$pin_edge in {south north} ? $core_y1 - $core_y0 : $core_x1 - $core_x0}]

  # Chains in the order of their pins along the edge
  set chain_order {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set bterm [lindex $scan_ports_in $k]
    set along $k
    if {[scan_port_placed $bterm]} {
      lassign [scan_centre $bterm] x y
      set along [expr {$pin_edge in {south north} ? $x : $y}]
    }
    lappend chain_order [list $k $along]
  }
  set chain_order [lsort -real -index 1 $chain_order]

  set total [llength $frame]
  set start 0
  for {set strip 0} {$strip < $chain_count} {incr strip} {
    set k     [lindex $chain_order $strip 0]
    set size  [expr {$total / $chain_count + ($strip < $total % $chain_count)}]
    set cells [lrange $frame $start [expr {$start + $size - 1}]]
    incr start $size

    # Out along the half nearer the input pin, back along the other
    set half   [expr {$size / 2}]
    set low    [lrange $cells 0 $half-1]
    set high   [lrange $cells $half end]
    set u_low  [lindex $cells 0 1]
    set u_mid  [lindex $cells $half 1]
    set u_high [lindex $cells end 1]
    set in_u   [lindex $chain_order $strip 1]
    if {abs($in_u - $u_low) <= abs($in_u - $u_high)} {
      set out_cells $low
      set back_cells $high
    } else {
      set out_cells $high
      set back_cells $low
    }
    set width [expr {max(1.0, ($u_high - $u_low) / 2.0)}]
    set walk [concat \
      [scan_serpentine $out_cells $width $depth 1] \
      [scan_serpentine $back_cells $width $depth 0]]

    # Connect
    set in_bterm  [lindex $scan_ports_in $k]
    set out_bterm [lindex $scan_ports_out $k]
    set elements {}
    foreach inst $walk {
      lappend elements [scan_element flop $inst SI QN]
    }
    set net [scan_connect_cells $walk [scan_port_in_net $in_bterm]]

    if {$::scan_end_lockup && [llength $walk]} {
      set last  [lindex $walk end]
      set latch [scan_add_lockup $scan_block $scan_lockup_master $net \
        [scan_iterm_net $last CLK] $last "scan_lockup_out_$k"]
      lappend elements [scan_element lockup $latch D Q]
      set net [scan_iterm_net $latch Q]
    }

    set end [scan_port_out_pin $out_bterm]
    set old [$end getNet]
    $end disconnect
    if {$old ne "NULL" && $old ne $net} {
      scan_remove_dangling $old $net
    }
    $end connect $net

    lappend scan_chains [dict create in $in_bterm out $out_bterm elements $elements]
  }
}

# ----------------------------------------------------------------------
# Top with hardened blocks: head, block chain, top cells, tail
# ----------------------------------------------------------------------

# The head register, its lockup latch and the tail register are the RTL's,
# and so are their data inputs and the blocks' scan pins. Only scan inputs
# are connected here, so that with scan enable low the netlist is the RTL.
if {[llength $scan_blocks]} {

  # Block chains from their own chain files
  set block_chain_info [dict create]
  foreach {master path} $::scan_block_chains {
    set text [read [set channel [open $path]]]
    close $channel
    foreach {- scan_in scan_out length parity lockup} [regexp -all -inline \
        {"scan_in": "([^"]+)", "scan_out": "([^"]+)", "length": ([0-9]+), "out_parity": ([01]), "end_lockup": ([01])} $text] {
      dict set block_chain_info $master $scan_in [list $scan_out $length $parity $lockup]
    }
  }

  # Each port's head register, head lockup, block chain and tail register
  set plans {}
  set fixed_total 0
  set tails [dict create]
  foreach in_bterm $scan_ports_in out_bterm $scan_ports_out {
    set head [scan_register_after [$in_bterm getNet]]
    set tail [scan_register_before [$out_bterm getNet]]
    if {$head eq "NULL" || $tail eq "NULL"} {
      error "scan stitch: no pipeline register at [$in_bterm getName] or [$out_bterm getName]"
    }
    if {[scan_is_scan_flop [[$head getMaster] getName]]} {
      error "scan stitch: head register [$head getName] was swapped; the swap must keep it out"
    }
    if {![scan_is_scan_flop [[$tail getMaster] getName]]} {
      error "scan stitch: tail register [$tail getName] is no scan flop; the swap must take it"
    }
    set head_lockup [scan_latch_after [[scan_output_iterm $head] getNet]]
    if {$head_lockup eq "NULL"} {
      error "scan stitch: no lockup latch after head register [$head getName]"
    }
    set found ""
    foreach inst $scan_blocks {
      set master [[$inst getMaster] getName]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match $::scan_port_in $pin] || ![dict exists $block_chain_info $master $pin]} {
          continue
        }
        if {[scan_link_parity [scan_iterm_net $head_lockup Q] $iterm] >= 0} {
          set found [list $inst $pin {*}[dict get $block_chain_info $master $pin]]
        }
      }
    }
    if {$found eq ""} {
      error "scan stitch: [$head_lockup getName] reaches no block chain with a chain file"
    }
    lassign $found block_inst block_in block_out block_length block_parity block_lockup
    if {[scan_link_parity [scan_iterm_net $block_inst $block_out] [$tail findITerm D]] < 0} {
      error "scan stitch: [$tail getName] does not take [$block_inst getName]/$block_out on its data input"
    }
    dict set tails $tail 1
    set fixed [expr {2 + $block_length}]
    incr fixed_total $fixed
    lappend plans [dict create in $in_bterm out $out_bterm head $head head_lockup $head_lockup tail $tail \
      block $block_inst block_in $block_in block_out $block_out fixed $fixed \
      block_length $block_length block_parity $block_parity block_lockup $block_lockup]
  }
  set scan_cells [lmap inst $scan_cells {
    if {[dict exists $tails $inst]} {
      continue
    }
    set inst
  }]

  # Share the top cells out so that the whole chains come out equal
  set chain_count [llength $plans]
  set total [expr {$fixed_total + [llength $scan_cells]}]
  set target [expr {$total / $chain_count}]
  set spare  [expr {$total % $chain_count}]
  set room {}
  foreach plan $plans {
    set quota [expr {$target - [dict get $plan fixed] + ($spare > 0)}]
    incr spare -1
    lappend room [expr {max(0, $quota)}]
  }

  # One segment a chain, from the block's scan output to the tail
  set segments {}
  foreach plan $plans {
    set block_inst [dict get $plan block]
    set out_point  [scan_centre [$block_inst findITerm [dict get $plan block_out]]]
    set tail_point [scan_centre [dict get $plan tail]]
    lappend segments [list $out_point $tail_point]
  }

  # Nearest segment with room. The cells farthest from every segment
  # choose first: taken last, they went to whatever segment had room left,
  # up to 870 um from it.
  set choices {}
  foreach inst $scan_cells {
    lassign [scan_centre $inst] x y
    set index 0
    set options {}
    foreach segment $segments {
      lassign $segment start end
      lassign $start x0 y0
      lassign $end x1 y1
      set dx [expr {$x1 - $x0}]
      set dy [expr {$y1 - $y0}]
      set length2 [expr {max(1e-6, $dx * $dx + $dy * $dy)}]
      set t [expr {max(0.0, min(1.0, (($x - $x0) * $dx + ($y - $y0) * $dy) / $length2))}]
      set distance [expr {abs($x - $x0 - $t * $dx) + abs($y - $y0 - $t * $dy)}]
      lappend options [list $distance $index $t]
      incr index
    }
    set options [lsort -real -index 0 $options]
    lappend choices [list [lindex $options 0 0] $inst $options]
  }
  set member [lrepeat [llength $segments] {}]

  # Each segment first takes the free cell nearest its block's scan output,
  # because the block's end lockup leaves that hop half a cycle.
  set anchored [dict create]
  set index 0
  foreach segment $segments {
    lassign [lindex $segment 0] px py
    set best ""
    set best_distance Inf
    foreach inst $scan_cells {
      if {[lindex $room $index] == 0 || [dict exists $anchored $inst]} {
        continue
      }
      lassign [scan_centre $inst] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      dict set anchored $best 1
      lset room $index [expr {[lindex $room $index] - 1}]
      lset member $index [list [list $best 0.0 [scan_clock_root [$best findITerm CLK]]]]
    }
    incr index
  }

  foreach choice [lsort -real -decreasing -index 0 $choices] {
    lassign $choice - inst options
    if {[dict exists $anchored $inst]} {
      continue
    }
    foreach option $options {
      lassign $option distance index t
      if {[lindex $room $index] > 0} {
        lset room $index [expr {[lindex $room $index] - 1}]
        lset member $index [concat [lindex $member $index] [list [list $inst $t [scan_clock_root [$inst findITerm CLK]]]]]
        break
      }
    }
  }

  # Order each segment by domain, then from cell to nearest cell. Other
  # domains come first and the tail's closes the segment, so that a
  # foreign domain costs the lockup latch after it, with the block's end
  # lockup ahead of it. Cells in order of their projection alone zigzag
  # across the channels, which gave up to 25 mm of scan wire a chain.
  set ordered {}
  foreach segment $segments cells $member plan $plans {
    set tail_domain [scan_clock_root [[dict get $plan tail] findITerm CLK]]
    set domains [dict create]
    foreach cell $cells {
      lassign $cell inst t domain
      dict lappend domains $domain [list $inst $t]
    }
    set groups {}
    dict for {domain list} $domains {
      set mean [expr {[tcl::mathop::+ {*}[lmap c $list {lindex $c 1}]] / [llength $list]}]
      set rank [expr {$domain eq $tail_domain ? 1 : 0}]
      lappend groups [list $rank $mean [lmap c $list {lindex $c 0}]]
    }
    set groups [lsort -integer -index 0 [lsort -real -index 1 $groups]]
    set point [lindex $segment 0]
    set walk {}
    foreach group $groups {
      set group_walk [scan_nearest_walk [lindex $group 2] $point]
      lappend walk {*}$group_walk
      if {[llength $group_walk]} {
        set point [scan_centre [lindex $group_walk end]]
      }
    }
    lappend ordered $walk
  }

  # Connect each chain
  set lockups 0
  foreach plan $plans walk $ordered {
    set head        [dict get $plan head]
    set head_lockup [dict get $plan head_lockup]
    set tail        [dict get $plan tail]
    set block_inst  [dict get $plan block]
    set elements [list \
      [scan_element head $head D [[[scan_output_iterm $head] getMTerm] getName]] \
      [scan_element lockup $head_lockup D Q] \
      [scan_element block $block_inst [dict get $plan block_in] [dict get $plan block_out] \
        [list [dict get $plan block_length] [dict get $plan block_parity] [dict get $plan block_lockup]]]]

    # A block without its own end lockup gets one on its clock pin's net,
    # the nearest point of its tree
    set net [scan_iterm_net $block_inst [dict get $plan block_out]]
    if {![dict get $plan block_lockup]} {
      set latch [scan_add_lockup $scan_block $scan_lockup_master $net \
        [scan_iterm_net $block_inst $::scan_block_clock] $block_inst "scan_lockup_[incr lockups]"]
      lappend elements [scan_element lockup $latch D Q]
      set net [scan_iterm_net $latch Q]
    }

    # Top cells, a lockup latch after every change of domain
    set previous_domain [scan_clock_root [$block_inst findITerm $::scan_block_clock]]
    set previous ""
    foreach inst $walk {
      set domain [scan_clock_root [$inst findITerm CLK]]
      if {$previous ne "" && $domain ne $previous_domain} {
        set latch [scan_add_lockup $scan_block $scan_lockup_master $net \
          [scan_iterm_net $previous CLK] $previous "scan_lockup_[incr lockups]"]
        lappend elements [scan_element lockup $latch D Q]
        set net [scan_iterm_net $latch Q]
      }
      set net [scan_connect_cells [list $inst] $net]
      lappend elements [scan_element flop $inst SI QN]
      set previous $inst
      set previous_domain $domain
    }
    set tail_domain [scan_clock_root [$tail findITerm CLK]]
    if {$previous ne "" && $tail_domain ne $previous_domain} {
      set latch [scan_add_lockup $scan_block $scan_lockup_master $net \
        [scan_iterm_net $previous CLK] $previous "scan_lockup_[incr lockups]"]
      lappend elements [scan_element lockup $latch D Q]
      set net [scan_iterm_net $latch Q]
    }

    # Tail register, by its scan input alone
    scan_connect_cells [list $tail] $net
    lappend elements [scan_element tail $tail SI [[[scan_output_iterm $tail] getMTerm] getName]]

    lappend scan_chains [dict create in [dict get $plan in] out [dict get $plan out] elements $elements]
  }
}

# ----------------------------------------------------------------------
# Supplies of the new cells
# ----------------------------------------------------------------------

global_connect

# ----------------------------------------------------------------------
# Trace and write the chain definition
# ----------------------------------------------------------------------

# Each link is traced through the netlist, so that the written parity is
# what the stitched netlist does, repeaters and inverters included.
set json_chains {}
set lengths {}
set lockup_total 0
foreach chain $scan_chains {
  set in_bterm  [dict get $chain in]
  set out_bterm [dict get $chain out]
  set net       [$in_bterm getNet]
  set parity    0
  set length    0
  set cells     {}
  set lockups   {}
  set previous  [$in_bterm getName]
  foreach element [dict get $chain elements] {
    set inst [dict get $element inst]
    set link [scan_link_parity $net [$inst findITerm [dict get $element in]]]
    if {$link < 0} {
      error "scan stitch: no path from $previous to [$inst getName]/[dict get $element in]"
    }
    set parity [expr {$parity ^ $link}]
    set name [scan_json [$inst getName]]
    set clock ""
    if {[dict get $element kind] ne "block"} {
      set clock [scan_clock_root [$inst findITerm CLK]]
    }
    switch [dict get $element kind] {
      lockup {
        lappend lockups "{\"inst\": $name, \"after\": [scan_json $previous], \"clock_net\": [scan_json [[scan_iterm_net $inst CLK] getName]], \"clock\": [scan_json $clock]}"
        incr lockup_total
      }
      block {
        lassign [dict get $element chain] block_length block_parity block_lockup
        lappend cells "{\"block\": $name, \"master\": [scan_json [[$inst getMaster] getName]], \"scan_in\": [scan_json [dict get $element in]], \"scan_out\": [scan_json [dict get $element out]], \"length\": $block_length, \"parity\": $parity, \"end_lockup\": $block_lockup, \"clock\": [scan_json "block:[$inst getName]"]}"
        incr length $block_length
        set parity [expr {$parity ^ $block_parity}]
      }
      default {
        lassign [scan_centre $inst] x y
        set edge [expr {[string match *SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
        lappend cells "{\"inst\": $name, \"kind\": \"[dict get $element kind]\", \"edge\": \"$edge\", \"parity\": $parity, \"clock\": [scan_json $clock], \"x\": [format %.2f $x], \"y\": [format %.2f $y]}"
        incr length
        set parity [expr {$parity ^ ([dict get $element out] eq "QN")}]
      }
    }
    set net [scan_iterm_net $inst [dict get $element out]]
    set previous [$inst getName]
  }
  set link [scan_link_parity $net $out_bterm]
  if {$link < 0} {
    error "scan stitch: no path from $previous to port [$out_bterm getName]"
  }
  set parity [expr {$parity ^ $link}]
  set end_lockup [expr {[llength $lockups] && [dict get [lindex [dict get $chain elements] end] kind] eq "lockup"}]
  lappend lengths $length
  lappend json_chains [join [list \
    "    {\"scan_in\": [scan_json [$in_bterm getName]], \"scan_out\": [scan_json [$out_bterm getName]], \"length\": $length, \"out_parity\": $parity, \"end_lockup\": $end_lockup," \
    "     \"cells\": \[\n      [join $cells ",\n      "]\n     \]," \
    "     \"lockups\": \[\n      [join $lockups ",\n      "]\n     \]}"] "\n"]
}

file mkdir [file dirname $::scan_chain_file]
set channel [open $::scan_chain_file w]
puts $channel "{"
puts $channel "  \"design\": [scan_json [$scan_block getName]],"
puts $channel "  \"scan_enable\": [scan_json $::scan_enable_port],"
puts $channel "  \"chains\": \["
puts $channel [join $json_chains ",\n"]
puts $channel "  \]"
puts $channel "}"
close $channel

puts "scan stitch: [llength $lengths] chains, lengths [lsort -integer $lengths], $lockup_total lockup latches"
puts "scan stitch: chain definition in $::scan_chain_file"
