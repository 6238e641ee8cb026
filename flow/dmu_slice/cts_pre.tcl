# ----------------------------------------------------------------------
# cts_pre.tcl          Clock wires and macro clock pins before the tree
# ----------------------------------------------------------------------

# Clock wires
set_wire_rc -clock -layer M5

# Macro clock pins
# The tree builder would put the four macros on a tree of their own,
# balanced apart from the registers. Their clock pins are taken off the
# clock net here and hung on the register tree after it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 731 "[llength $::macro_clock_pins] macro clock pins off the clock net"
