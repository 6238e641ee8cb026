# ----------------------------------------------------------------------
# signoff_eco.tcl      Edits of the routed top for sign-off's last misses
# ----------------------------------------------------------------------

# The edits of one layout run stand in flow/dmu/eco/RUN.tcl, each named by
# the miss that sign-off reported and the reason the earlier stages left
# it. Two kinds serve:
#
#   eco_buffer_loads NET {PIN ...} X Y   a buffer at (X, Y) um that takes
#                                        the listed loads off the net
#   eco_move_input INST PIN NET          the cell's input moved to another
#                                        net of the same signal
#
# The edited cells and nets are placed and routed again; every other cell
# keeps its place and every other net its wires.

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_IN)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 801 "No net $name"
  }
  return $net
}

proc eco_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 802 "No instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 803 "No pin $pin on $inst_name"
  }
  return $iterm
}

set ::eco_nets {}
set ::eco_count 0

proc eco_buffer_loads {net_name loads x y} {
  set net [eco_net $net_name]
  set pins {}
  foreach load $loads {
    set slash [string last / $load]
    set iterm [eco_iterm [string range $load 0 [expr {$slash - 1}]] [string range $load [expr {$slash + 1}] end]]
    if {[$iterm getNet] ne $net} {
      utl::error FLW 804 "$load is not on $net_name"
    }
    lappend pins [sta::db_to_sta_pin $iterm]
  }
  incr ::eco_count
  set buffer [insert_buffer -buffer_cell $::env(BUFFER_CELL) -load_pins $pins -location [list $x $y] \
                -buffer_name signoff_eco_buf -net_name signoff_eco_net]
  lappend ::eco_nets $net
  utl::info FLW 805 "$net_name: [llength $loads] loads taken by a buffer at ($x, $y) um"
}

proc eco_move_input {inst_name pin net_name} {
  set iterm [eco_iterm $inst_name $pin]
  set old [$iterm getNet]
  set new [eco_net $net_name]
  if {[$old getSigType] ne [$new getSigType]} {
    utl::error FLW 806 "$inst_name/$pin: [$old getName] and $net_name carry different kinds of signal"
  }
  $iterm disconnect
  $iterm connect $new
  incr ::eco_count
  lappend ::eco_nets $old $new
  utl::info FLW 807 "$inst_name/$pin moved from [$old getName] to $net_name"
}

# Cells as they stand
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

source $::env(ECO_EDITS)
if {$::eco_count == 0} {
  utl::error FLW 808 "$::env(ECO_EDITS) makes no edit"
}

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

# Wires of every edited net and of every net on a new cell
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend ::eco_nets $net
    }
  }
}
foreach net [lsort -unique $::eco_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 809 "$::eco_count edits, [llength [lsort -unique $::eco_nets]] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(DRC_OUT) -droute_end_iter $::env(ECO_ITERATIONS) -verbose 1

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ODB_OUT)
