# ----------------------------------------------------------------------
# port_buffers.tcl     A buffer at every input after repair
# ----------------------------------------------------------------------

# Timing repair rebuilds the logic behind an input and can take the
# input's buffer away (pck_lane_valid in the slice can reach an AND2, and
# trst_n in the top a TAP register beside its buffer). Every input whose net
# reaches anything but buffers and inverters gets a buffer again, placed at
# the pin, ahead of those other loads, and the caller legalizes it. Clock
# nets are left alone.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set count  0

# Buffers, hold buffers and inverters
proc port_buffer_cell {iterm} {
  set name [[[$iterm getInst] getMaster] getName]
  expr {[string match BUF* $name] || [string match HB* $name] || [string match INV* $name]}
}

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set logic {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![port_buffer_cell $iterm]} { lappend logic $iterm }
  }
  if {![llength $logic]} continue

  set buffer [odb::dbInst_create $block $master port_buffer_$count]
  set inner  [odb::dbNet_create $block port_buffer_net_$count]
  foreach iterm $logic {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 751 "[$bterm getName] buffered again by [$buffer getName]"
  incr count
}
utl::info FLW 752 "$count inputs buffered again"
