# ----------------------------------------------------------------------
# port_buffers.tcl     A buffer at every port after repair
# ----------------------------------------------------------------------

# Timing repair rebuilds the logic behind a port and can take the port's
# buffer away (slice run route9: pck_lane_valid met an AND2; top run ck25:
# trst_n met a TAP register beside its buffer). Every port whose net
# reaches anything but one buffer or inverter gets a buffer again, placed
# at the pin, and the caller legalizes it. Clock nets are left alone.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set count  0

proc port_single_input {iterm} {
  set name [[[$iterm getInst] getMaster] getName]
  expr {[string match BUF* $name] || [string match INV* $name]}
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set direction [$bterm getIoType]
  set loads   {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }

  # An input meets one buffer or inverter, an output is driven by one and
  # feeds nothing else
  if {$direction eq "INPUT"} {
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [port_single_input [lindex $loads 0]]} continue
  } elseif {$direction eq "OUTPUT"} {
    if {[llength $drivers] == 1 && [llength $loads] == 0 && \
        [port_single_input [lindex $drivers 0]]} continue
  } else {
    continue
  }

  set buffer [odb::dbInst_create $block $master port_buffer_$count]
  set inner  [odb::dbNet_create $block port_buffer_net_$count]
  if {$direction eq "INPUT"} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 751 "[$bterm getName] buffered again by [$buffer getName]"
  incr count
}
utl::info FLW 752 "$count ports buffered again"
