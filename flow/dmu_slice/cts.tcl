# ----------------------------------------------------------------------
# cts.tcl              Macro clock pins, constraints and repair
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# Leaf buffers of the register tree
# A leaf net is driven by a tree buffer and reaches register clock pins.
set leaf_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0} {
    lappend leaf_buffers $driver
  }
}

# Macro clock pins
# Each macro clock pin (25 fF, as much as 40 flops) gets a buffer of its
# own beside the nearest leaf buffer, fed from that buffer's input net. It
# is then clocked one buffer below the same branch as the registers.
set count 0
foreach entry $::macro_clock_pins {
  lassign $entry pin old_net
  lassign [$pin getAvgXY] found pin_x pin_y
  set leaf ""
  set leaf_distance 1e30
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $leaf_distance} {
      set leaf $buffer
      set leaf_distance $distance
    }
  }
  if {$leaf eq ""} {
    utl::error FLW 732 "no leaf buffer of the clock tree for [[$pin getInst] getName]"
  }
  set master [$leaf getMaster]
  set branch [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$count]
  set net    [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 733 [format "%s/%s driven by %s from %s" \
    [[$pin getInst] getName] [[$pin getMTerm] getName] [$buffer getName] [$branch getName]]
  incr count
}
global_connect
detailed_placement

# Constraints with the tree built
# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the SDC is read again.
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair at both corners, then the ports' buffers back
repair_timing_helper
source $::env(COMMON_FLOW)/port_buffers.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
