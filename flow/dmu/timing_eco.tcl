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

# Clock gates over their load limit or slow at their registers
# The builder sizes a gate and hangs its registers on it without a tree
# where the slow corner allows, but a gate's output pin has less room at
# the fast corner (92.16 fF for ICGx8DC), which a drain FIFO gate with
# over 100 registers exceeds. Such a gate gets a copy on the same clock,
# enable and test enable, which takes the half of
# its registers on one side of their median and stands at their centre, so
# that both halves keep the gate's insertion. A gate's load does not tell
# the slew at its registers' clock pins, which sign-off limits to 60 ps at
# the typical corner, and a gate under the load threshold of 65% can still
# exceed it. So clock_slew.tcl reads that slew in a session of the
# typical corner alone, and every gate on its list (GATE_SLEW_LIST) is
# copied too. Repairs then time the new clock nets.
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
# A levelling round (GATE_COPIES=0) copies nothing and only pads
set file [open $::env(GATE_SLEW_LIST)]
foreach line [split [read $file] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    utl::error FLW 775 "Unread line of the clock slew list: $line"
  }
  lassign $line name slew
  # The list names cells as the database does, with escaped brackets
  if {![dict exists $over $name]} {
    dict set over $name [list typical $slew ps]
  }
}
close $file
if {!$::env(GATE_COPIES)} {
  set over {}
}

# Clock gates and leaf buffers whose registers come early
# The tree is levelled bin by bin before routing, but a gate hangs its
# registers on its output without a tree, and a gate with a light load, or
# one that this step's copies below lightened in a previous round, clocks
# its registers early, about 40 ps before the mean of all sinks at SS,
# which takes the derated skew across both levels past 100 ps. Within a
# bin the builder's leaf buffers also differ by as much. So a
# clock gate, or a clock buffer that drives registers only, whose
# registers' mean arrival at SS lies one pad's delay or more below the
# mean of the top's registers of the core clock takes as many whole pads
# of the tree's pad cell (PAD_CELL) ahead of its clock input, which moves
# it towards the mean and never past it. The pads' delay is the mean of
# the tree's own pads. The arrivals are those of the last extraction, so
# a gate that this round copies is left to the next round; a copy of a
# padded gate takes pads of its own (below), since a pad is too weak to
# drive the copies' wires too.
set dbu [$block getDbUnitsPerMicron]
set pad_delays {}
foreach inst [$block getInsts] {
  if {![string match clock_pad_* [$inst getName]]} continue
  set from [get_property [sta::db_to_sta_pin [$inst findITerm A]] arrival_max_rise]
  set to [get_property [sta::db_to_sta_pin [$inst findITerm Y]] arrival_max_rise]
  lappend pad_delays [expr {$to - $from}]
}
if {![llength $pad_delays]} {
  utl::error FLW 791 "No clock pad of the tree in the database to time"
}
set pad_delay [expr {[tcl::mathop::+ {*}$pad_delays] / [llength $pad_delays]}]
set arrivals {}
set driver_arrivals {}
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  # Only the core clock's registers: the TAP's and the ring's have trees of
  # their own, whose arrivals are no measure of this one's
  if {[lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]] ne "clk_core"} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 792 "No clock arrival at [get_full_name $pin]"
  }
  lappend arrivals $arrival
  dict set register_pins $iterm 1
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [regexp {^(ICG|BUF)} [[[$other getInst] getMaster] getName]]} {
      dict lappend driver_arrivals [[$other getInst] getName] $arrival
    }
  }
}
set level [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
# The gates that this round copies, by their database objects, since the
# lists spell their names with and without escapes
set copied {}
dict for {name reading} $over {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { dict set copied $inst 1 }
}
set clock_pads 0
set padded 0
dict for {name driver_list} $driver_arrivals {
  set mean [expr {[tcl::mathop::+ {*}$driver_list] / [llength $driver_list]}]
  set count [expr {int(($level - $mean) / $pad_delay)}]
  set inst [$block findInst $name]
  if {$count < 1 || [dict exists $copied $inst]} continue
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set input [$inst findITerm CLK]
  } else {
    # A buffer that also feeds gates or buffers would move their registers too
    set input [$inst findITerm A]
    set only_registers 1
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $register_pins $load]} { set only_registers 0 }
    }
    if {!$only_registers} continue
  }
  lassign [$inst getLocation] x y

  # The tree's own buffers are held against repair, and insert_buffer
  # refuses a held load, so the hold is lifted around the pads.
  set held [$inst isDoNotTouch]
  if {$held} { unset_dont_touch [get_cells [$inst getName]] }
  for {set index 0} {$index < $count} {incr index} {
    set pad [insert_buffer -buffer_cell $::env(PAD_CELL) -load_pins [sta::db_to_sta_pin $input] \
      -buffer_name clock_pad_eco -net_name clock_pad_eco_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    set_dont_touch $pad
  }
  if {$held} { set_dont_touch [get_cells [$inst getName]] }
  utl::info FLW 793 "$name: registers at [format %.1f $mean] ps against [format %.1f $level] ps, $count pads"
  incr clock_pads $count
  incr padded
}
utl::info FLW 794 "$clock_pads pads of [format %.1f $pad_delay] ps ahead of $padded clock gates and buffers, top registers at [format %.1f $level] ps"

# The ring registers in shift and tap
# There the ring registers take clk_core through the test clock mux. Their
# tree below the mux is read on clk_ring, which passes the mux in func, and
# added to clk_core's arrival at the mux's core input, as the balance
# before routing reckons it. That balance reads the tree at placement
# parasitics, about 50 ps slower than routed, so its pads fall short and
# the ring registers come before the core's earliest register in shift
# and tap, past the skew limit. So the mux's core input takes whole pads
# until the ring registers' mean lies within half a pad of the core
# registers' mean. The ring's own tree spreads its registers more than a
# gate's, and one pad short of the mean leaves a scan lockup latch of the
# ring the earliest sink in shift, again past the limit.
set mux [$block findInst u_test/u_ring_clock_mux/u_mux]
if {$mux eq "NULL"} {
  utl::error FLW 795 "No test clock mux u_test/u_ring_clock_mux/u_mux in the database"
}
set ring_pins {}
set queue [list [[$mux findITerm Y] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output ""
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
    }
    # Buffers, gates and the mux cells of the tree pass the clock on, as in
    # the balance before routing
    if {[regexp {^(ICG|BUF|AO22)} [[[$iterm getInst] getMaster] getName]] && $output ne ""} {
      lappend queue $output
    } else {
      lappend ring_pins $iterm
    }
  }
}
# Late arrival of one clock's rising edge at a pin in one scene, or ""
# where it has none
proc clock_late {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} { return $late }
  return ""
}
# With shift timed beside func, the ring registers carry clk_core's own
# arrival in its slow scene; without it, clk_ring's tree is added to
# clk_core's arrival at the mux's core input. The core registers' level
# above is the late arrival at the slow corner too.
set ring_arrivals {}
foreach iterm $ring_pins {
  set pin [sta::db_to_sta_pin $iterm]
  if {$::env(SHIFT_MODE)} {
    lappend ring_arrivals [clock_late $pin clk_core shift_slow]
  } else {
    set late [clock_late $pin clk_ring slow]
    lappend ring_arrivals [expr {$late eq "" ? "" : $late \
      + [clock_late [sta::db_to_sta_pin [$mux findITerm A1]] clk_core slow] \
      - [clock_late [sta::db_to_sta_pin [$mux findITerm B1]] clk_ring slow]}]
  }
}
if {![llength $ring_pins] || [lsearch -exact $ring_arrivals ""] >= 0} {
  utl::error FLW 796 "No clock arrival at some of the [llength $ring_pins] ring registers"
}
set ring [expr {[tcl::mathop::+ {*}$ring_arrivals] / [llength $ring_arrivals]}]
set ring_pads [expr {max(0, int(round(($level - $ring) / $pad_delay)))}]
lassign [$mux getLocation] x y
for {set index 0} {$index < $ring_pads} {incr index} {
  set pad [insert_buffer -buffer_cell $::env(PAD_CELL) -load_pins [sta::db_to_sta_pin [$mux findITerm A1]] \
    -buffer_name clock_pad_eco -net_name clock_pad_eco_net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  set_dont_touch $pad
}
utl::info FLW 797 "Ring registers in shift at [format %.1f $ring] ps against [format %.1f $level] ps ([llength $ring_pins] registers), $ring_pads pads at the test clock mux"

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
  # The copy's name comes from the database's, whose brackets are escaped.
  # A later round can copy a gate again, or a copy, so the suffix counts on
  # until the name is free.
  set suffix load
  set count 1
  while {[$block findInst "[$inst getName]_$suffix"] ne "NULL" ||
         [$block findNet "[$output getName]_$suffix"] ne "NULL"} {
    set suffix load[incr count]
  }
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$suffix"]
  set net [odb::dbNet_create $block "[$output getName]_$suffix"]
  $net setSigType CLOCK
  foreach pin {ENA SE} {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  # Behind the pads of an earlier round, the copy takes the net ahead of
  # them and pads of its own at its place
  set clock_net [[$inst findITerm CLK] getNet]
  set copy_pads 0
  while 1 {
    set driver {}
    foreach other [$clock_net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match clock_pad_eco* [$driver getName]]} break
    set clock_net [[$driver findITerm A] getNet]
    incr copy_pads
  }
  [$copy findITerm CLK] connect $clock_net
  [$copy findITerm GCLK] connect $net
  foreach load $moved {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $net
  }
  set x [expr {[tcl::mathop::+ {*}[lmap load $moved {lindex $load 1}]] / [llength $moved]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $moved {lindex $load 2}]] / [llength $moved]}]
  $copy setLocation [expr {int($x)}] [expr {int($y)}]
  $copy setPlacementStatus PLACED
  for {set index 0} {$index < $copy_pads} {incr index} {
    set pad [insert_buffer -buffer_cell $::env(PAD_CELL) -load_pins [sta::db_to_sta_pin [$copy findITerm CLK]] \
      -buffer_name clock_pad_eco -net_name clock_pad_eco_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    set_dont_touch $pad
  }
  lappend gate_nets $output
  if {[lindex $reading 2] eq "ps"} {
    set why "[format %.2f [lindex $reading 1]] ps at a register's clock pin at the typical corner"
  } else {
    set why "[format %.2f [lindex $reading 1]] fF against [format %.2f [lindex $reading 2]] at [lindex $reading 0]"
  }
  utl::info FLW 773 "$name: $why, [llength $moved] of [llength $loads] registers to a copy"
  incr gate_copies
}
utl::info FLW 774 "$gate_copies clock gates copied for their load or their registers' slew"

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
