# ----------------------------------------------------------------------
# slew_eco.tcl         Buffers on long nets behind hold cells of the routed top
# ----------------------------------------------------------------------

# Hold repair puts its buffers and delay cells beside the driver of the
# path, and a weak one can then drive a long wire: on run ck22 a BUFx2 at
# the north edge drove 177 um to a stream lane register, which sign-off
# read at 330.7 ps against the 0.32 ns slew limit. Each such net gets a
# BUFx4 right after the hold cell. The hold cell keeps its size, so the
# path keeps the delay that the hold fix needs. The threshold keeps a
# margin on the limit, since this session read that pin at 308.9 ps. Only
# the new buffers are placed, and only their nets are routed again.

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

# Long nets behind hold cells
set threshold_ps $::env(SLEW_THRESHOLD_PS)
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match HB* $master] && ![string match hold* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set worst 0.0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set pin_name [string map {[ \\[ ] \\]} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      set slew [get_property [get_pins $pin_name] slew_max]
      if {![string is double -strict $slew]} {
        utl::error FLW 781 "No slew at $pin_name"
      }
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= $threshold_ps} continue
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::env(BUFFER_CELL) -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name hold_slew_buf -net_name hold_slew_net
    utl::info FLW 782 "[$net getName]: [format %.1f $worst] ps at a load, buffered after [$inst getName] ($master)"
    incr buffered
  }
}
utl::info FLW 783 "$buffered long nets behind hold cells buffered"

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
