# ----------------------------------------------------------------------
# timing_eco.tcl       Setup and hold repair of the routed top in one mode
# ----------------------------------------------------------------------

# A round reads the routed database with its extracted parasitics at both
# corners and one mode's SDC, with shift beside it where asked, repairs
# what these miss, places the new and resized cells, and routes again the
# nets whose pins moved. The cells that repair does not touch stay where
# they are.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_IN)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# The mode after the tree
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if {$::env(SHIFT_MODE)} {
  set ::env(TOP_SDC_FILE) $::env(MODE_SDC)
  source flow/dmu/modes.tcl
}
read_spef $::env(SPEF_IN)

report_worst_slack -max
report_worst_slack -min

# Cells as they stand
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Clock gates over their load limit
# The builder sizes a gate and hangs its registers on it without a tree
# where the slow corner allows, but a gate's output pin has less room at
# the fast corner (92.16 fF for ICGx8DC), where three drain FIFO gates of
# run ck10 drove 129 registers each with up to 94.5 fF. Such a gate gets a
# copy on the same clock, enable and test enable, which takes the half of
# its registers on one side of their median and stands at their centre, so
# that both halves keep the gate's insertion. The threshold also holds
# the slew at the registers' clock pins within sign-off's 60 ps at the
# typical corner: in run ck10 the gates of drain FIFOs 2 and 7, at 67 to
# 80 fF at the fast corner with 129 registers each, gave 76 ps there, and
# gates of 53 fF and less passed. Repairs then time the new clock nets.
set gate_load_share 0.65
set gate_copies 0
set gate_nets {}
set report [file join [file dirname $::env(DRC_OUT)] 5_timing_eco_gate_loads.rpt]
foreach corner {slow fast} {
  report_check_types -max_capacitance -max_count 100000 -corner $corner -digits 4 > $report.$corner
}
set over {}
foreach corner {slow fast} {
  set file [open $report.$corner]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] < 4 || ![string match */GCLK [lindex $line 0]]} continue
    lassign $line pin limit cap
    if {![string is double -strict $limit] || ![string is double -strict $cap]} {
      utl::error FLW 771 "Unread line of the load report: $line"
    }
    if {$cap > $gate_load_share * $limit} {
      dict set over [string range $pin 0 end-5] [list $corner $cap $limit]
    }
  }
  close $file
}
dict for {name reading} $over {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
    utl::error FLW 772 "$name is over its load limit but is no clock gate in the database"
  }
  set output [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach load [$output getITerms] {
    if {![$load isInputSignal]} continue
    set box [[$load getInst] getBBox]
    lappend loads [list $load [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set moved [lrange [lsort -integer -index $axis $loads] [expr {[llength $loads] / 2}] end]
  # The copy's name comes from the database's, whose brackets are escaped
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_load"]
  set net [odb::dbNet_create $block "[$output getName]_load"]
  $net setSigType CLOCK
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$copy findITerm GCLK] connect $net
  foreach load $moved {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $net
  }
  set x [expr {[tcl::mathop::+ {*}[lmap load $moved {lindex $load 1}]] / [llength $moved]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $moved {lindex $load 2}]] / [llength $moved]}]
  $copy setLocation [expr {int($x)}] [expr {int($y)}]
  $copy setPlacementStatus PLACED
  lappend gate_nets $output
  utl::info FLW 773 "$name: [format %.2f [lindex $reading 1]] fF against [format %.2f [lindex $reading 2]] at [lindex $reading 0], [llength $moved] of [llength $loads] registers to a copy"
  incr gate_copies
}
utl::info FLW 774 "$gate_copies clock gates copied for their load"

# Repair, hold last so that setup repair does not undo it
if {$::env(REPAIR_DESIGN)} {
  repair_design
}
if {$::env(REPAIR_SETUP)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Long nets behind hold delay cells
# A delay cell is weak, so a long net behind it breaks the slew limit. Such
# a net gets a buffer right after the delay cell to drive it. Upsizing the
# delay cell instead would take back the delay that the hold fix needs. The
# threshold keeps a margin on the 0.32 ns limit, since this session reads
# slews about 8% above sign-off's.
set slew_threshold_ps 300
set dbu [$block getDbUnitsPerMicron]
set slew_buffers 0
foreach inst [$block getInsts] {
  if {![string match "HB*" [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set worst 0.0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set pin_name [string map {[ \\[ ] \\]} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      set worst [expr {max($worst, [get_property [get_pins $pin_name] slew_max])}]
    }
    if {$worst <= $slew_threshold_ps} continue
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name slew_buf -net_name slew_net
    utl::info FLW 763 "[$net getName]: [format %.1f $worst] ps at a load, buffered after [$inst getName]"
    incr slew_buffers
  }
}
utl::info FLW 762 "$slew_buffers buffers after hold delay cells"

# Only new and resized cells move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net on a new, resized or moved cell
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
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
# A copied gate's own output net lost half its registers, whose wires go too
foreach net $gate_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 761 "$changed cells added, resized or moved"
global_route -end_incremental
detailed_route -output_drc $::env(DRC_OUT) -droute_end_iter $::env(ECO_ITERATIONS) -verbose 1

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ODB_OUT)

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
