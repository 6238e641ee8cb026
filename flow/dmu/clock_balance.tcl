# ----------------------------------------------------------------------
# clock_balance.tcl    Delay pads that level the top's clock branches
# ----------------------------------------------------------------------

# Every figure here is a late arrival at the slow corner. A slice's
# registers are reckoned at its clock pin's arrival plus the slice's own
# mean insertion, derated like the top's tree.

namespace eval clock_balance {
  variable block [ord::get_db_block]
  variable pads 0
  variable pad_cell  $::env(CTS_PAD_BUF)
  variable tolerance $::env(CTS_PAD_TOLERANCE)
  variable slice_insertion [expr {1.05 * $::env(TOP_SLICE_INSERTION)}]
  variable pad_delay 17.0
}

proc clock_balance::arrival {name} {
  get_property [get_pins $name] arrival_max_rise
}

# Register clock pins below a net, through buffers and gates
proc clock_balance::sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output {}
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
      }
      set passes [regexp {^(ICG|BUF|AO22)} [[$inst getMaster] getName]]
      if {!$passes || $output eq ""} {
        lappend found [$iterm getName]
      } else {
        lappend queue $output
      }
    }
  }
  return $found
}

proc clock_balance::mean {names} {
  set total 0.0
  foreach name $names { set total [expr {$total + [arrival $name]}] }
  expr {$total / [llength $names]}
}

# Pads of about delay ps ahead of one load pin, placed at the pin
proc clock_balance::pad {load delay} {
  variable pads
  variable pad_cell
  variable pad_delay
  variable block
  set count [expr {int(round($delay / $pad_delay))}]
  if {$count <= 0} { return 0 }
  set inst [$block findInst [file dirname $load]]
  set box [[$block findITerm $load] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  set held [expr {[string match clock_* [$inst getName]]}]
  if {$held} { unset_dont_touch [get_cells [$inst getName]] }
  for {set index 0} {$index < $count} {incr index} {
    set name clock_pad_[incr pads]
    set buffer [insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $load] \
      -buffer_name $name -net_name ${name}_out -location [list $x $y]]
    set_dont_touch $buffer
  }
  if {$held} { set_dont_touch [get_cells [$inst getName]] }
  return $count
}

# ----------------------------------------------------------------------
# Measure and pad
# ----------------------------------------------------------------------

set clock_balance::slices {}
foreach inst [$clock_balance::block getInsts] {
  if {[regexp {^u_slice_([0-9]+)$} [$inst getName] -> index]} { lappend clock_balance::slices $index }
}
set clock_balance::ring_sinks [clock_balance::sinks \
  [[[$clock_balance::block findInst u_test/u_ring_clock_mux/u_mux] findITerm Y] getNet]]

for {set round 1} {$round <= $::env(CTS_PAD_ROUNDS)} {incr round} {
  estimate_parasitics -placement

  # Pad delay from the pads of the last round
  set chains {}
  foreach inst [$clock_balance::block getInsts] {
    if {[string match clock_pad_* [$inst getName]]} {
      lappend chains [expr {[clock_balance::arrival [$inst getName]/Y] - [clock_balance::arrival [$inst getName]/A]}]
    }
  }
  if {[llength $chains]} {
    set clock_balance::pad_delay [expr {[tcl::mathop::+ {*}$chains] / [llength $chains]}]
  }

  # Every bin, slice and the ring registers come to the latest of them
  set levels {}
  foreach index $clock_balance::slices {
    dict set levels u_slice_$index/clk_core \
      [expr {[clock_balance::arrival u_slice_$index/clk_core] + $clock_balance::slice_insertion}]
  }
  foreach inst [$clock_balance::block getInsts] {
    if {[regexp {^clock_bin_[0-9_]+$} [$inst getName]]} {
      dict set levels [$inst getName]/A [clock_balance::mean [clock_balance::sinks [[$inst findITerm Y] getNet]]]
    }
  }

  # The ring tree's own delay is read on clk_ring, which passes the mux in
  # func, and added to the core clock's arrival at the mux's other input.
  set ring_tree [expr {[clock_balance::mean $clock_balance::ring_sinks] - [clock_balance::arrival u_test/u_ring_clock_mux/u_mux/B1]}]
  set ring [expr {[clock_balance::arrival u_test/u_ring_clock_mux/u_mux/A1] + $ring_tree}]
  dict set levels u_test/u_ring_clock_mux/u_mux/A1 $ring

  # The target is the latest branch of the first round, so that a pad
  # that overshoots does not raise it for every other branch.
  if {$round == 1} { set target [tcl::mathfunc::max {*}[dict values $levels]] }
  set added 0
  dict for {load level} $levels {
    if {$target - $level > $clock_balance::tolerance} {
      incr added [clock_balance::pad $load [expr {$target - $level}]]
    }
  }
  set low [tcl::mathfunc::min {*}[dict values $levels]]
  set report [open $::env(REPORTS_DIR)/4_clock_balance.txt [expr {$round == 1 ? "w" : "a"}]]
  puts $report [format "# round %d, target %.1f ps" $round $target]
  dict for {load level} $levels {
    puts $report [format "%-48s %7.1f %7.1f" $load $level [expr {$target - $level}]]
  }
  close $report
  utl::info FLW 112 [format "Clock balance round %d: %d branches from %.1f to %.1f ps, ring registers %.1f ps, %d pads added (%.1f ps each)." \
    $round [dict size $levels] $low $target $ring $added $clock_balance::pad_delay]
  if {!$added} break
}
utl::info FLW 113 "Clock balance: $clock_balance::pads pads in all."
