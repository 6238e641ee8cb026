# ----------------------------------------------------------------------
# slew_eco.tcl         Slow nets and port buffers of the routed top
# ----------------------------------------------------------------------

# A weak driver on a long channel wire can break the 0.32 ns slew limit
# at SS after the last timing ECO: hold cells beside a path's driver, and
# SDFHx1 tracker registers with four loads across the south channel.
# Every signal net whose worst load reads over the threshold gets a BUFx4
# right after its driver. The driver keeps its size, so a hold path keeps
# its delay. The threshold keeps a margin on the limit, since this session
# reads about 20 ps under sign-off. As the last
# stage after every repair, it also gives each port its buffer back where
# repair took it (trst_n, for one). Only the new buffers are placed, and
# only their nets are routed again.

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_IN)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)

# Cells as they stand
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Slow signal nets, by the worst slew at a load
set threshold_ps $::env(SLEW_THRESHOLD_PS)
set dbu [$block getDbUnitsPerMicron]
set slow_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {![$iterm isInputSignal]} continue
    set pin_name [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property [get_pins $pin_name] slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 781 "No slew at $pin_name"
    }
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst <= $threshold_ps} continue
  if {$driver eq ""} {
    utl::warn FLW 785 "[$net getName]: [format %.1f $worst] ps at a load and no cell drives it, left as it is"
    continue
  }
  lappend slow_nets [list $net $driver $worst]
}

foreach entry $slow_nets {
  lassign $entry net driver worst
  lassign [$driver getAvgXY] found x y
  insert_buffer -buffer_cell $::env(BUFFER_CELL) -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name slew_buf -net_name slew_net
  utl::info FLW 782 "[$net getName]: [format %.1f $worst] ps at a load, buffered after\
    [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
}
utl::info FLW 783 "[llength $slow_nets] slow signal nets buffered"

# Port buffers after the last repair
source $::env(COMMON_FLOW)/port_buffers.tcl

# Only new cells move
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Wires of every net on a new cell
set changed 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
utl::info FLW 784 "$changed cells added"
global_route -end_incremental
detailed_route -output_drc $::env(DRC_OUT) -droute_end_iter $::env(ECO_ITERATIONS) -verbose 1

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ODB_OUT)
