# ----------------------------------------------------------------------
# procs.tcl            Procedures shared by scan swap and stitch
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

# Scan twin of a flop master, empty if it has none
proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])QN?x([0-9])(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive vt]} {
    return ""
  }
  set twin "SDF${edge}x${drive}${vt}"
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc scan_is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x[0-9]_} $master_name]
}

proc scan_is_latch {master_name} {
  return [regexp {^DLLx[0-9]_} $master_name]
}

proc scan_is_flop {master_name} {
  return [regexp {^(SDF[HL]x|DFF[HL]Q)} $master_name]
}

# Buffers, inverters and delay cells that a scan path may pass. Repair
# also drives the enable tree with the clock inverters (CKINVDC).
proc scan_is_repeater {master_name} {
  return [regexp {^(BUF|INV|HB|CKINVDC)[0-9x]} $master_name]
}

proc scan_is_inverter {master_name} {
  return [regexp {^(INV|CKINVDC)[0-9x]} $master_name]
}

proc scan_iterm_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

proc scan_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Centre of an instance or a placed port, in microns
proc scan_centre {object} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set box  [$object getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  return [list $x $y]
}

proc scan_port_placed {bterm} {
  return [expr {[$bterm getFirstPinPlacementStatus] ne "NONE"}]
}

# ----------------------------------------------------------------------
# Ports and chain ends
# ----------------------------------------------------------------------

# Ports matching a pattern, in bus index order
proc scan_ports {block pattern} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index 0
      regexp {\[([0-9]+)\]$} $name -> index
      lappend ports [list $index $bterm]
    }
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $ports] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# Nets that a net reaches through repeaters, itself included, each with
# its inversions from the net (0 or 1)
proc scan_nets_after {net} {
  set reached [dict create $net 0]
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set parity [dict get $reached $net]
      foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![scan_is_repeater $master]} {
          continue
        }
        set output [[scan_output_iterm $inst] getNet]
        if {$output ne "NULL" && ![dict exists $reached $output]} {
          dict set reached $output [expr {$parity ^ [scan_is_inverter $master]}]
          lappend next $output
        }
      }
    }
    set front $next
  }
  return $reached
}

# Net behind a scan input port's buffers, where the chain starts
proc scan_port_in_net {bterm} {
  set net [$bterm getNet]
  while {[llength [$net getITerms]] == 1} {
    set iterm  [lindex [$net getITerms] 0]
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      break
    }
    set net [[scan_output_iterm $inst] getNet]
  }
  return $net
}

# Pin ahead of a scan output port's buffers, where the chain ends: the
# first buffer's input, or the port itself
proc scan_port_out_pin {bterm} {
  set pin $bterm
  set net [$bterm getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] <= 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set pin [scan_input_iterm [$driver getInst]]
    set net [$pin getNet]
  }
  return $pin
}

# Register fed by a net through repeaters, or NULL
proc scan_register_after {net} {
  for {set hop 0} {$hop < 16 && $net ne "NULL"} {incr hop} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[scan_is_flop $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[scan_is_repeater $master]} {
        set next [[scan_output_iterm $inst] getNet]
      }
    }
    set net $next
  }
  return "NULL"
}

# Latch fed by a net through repeaters, or NULL
proc scan_latch_after {net} {
  for {set hop 0} {$hop < 16 && $net ne "NULL"} {incr hop} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[scan_is_latch $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[scan_is_repeater $master]} {
        set next [[scan_output_iterm $inst] getNet]
      }
    }
    set net $next
  }
  return "NULL"
}

# Register driving a net through repeaters, or NULL
proc scan_register_before {net} {
  for {set hop 0} {$hop < 16 && $net ne "NULL"} {incr hop} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[scan_is_flop $master]} {
      return $inst
    }
    if {![scan_is_repeater $master]} {
      return "NULL"
    }
    set net [[scan_input_iterm $inst] getNet]
  }
  return "NULL"
}

# Pipeline registers between the scan ports and the chains
proc scan_end_registers {block} {
  set ends {}
  foreach bterm [scan_ports $block $::scan_port_in] {
    set inst [scan_register_after [$bterm getNet]]
    if {$inst ne "NULL"} {
      dict set ends [$inst getName] [list head [$bterm getName] $inst]
    }
  }
  foreach bterm [scan_ports $block $::scan_port_out] {
    set inst [scan_register_before [$bterm getNet]]
    if {$inst ne "NULL"} {
      dict set ends [$inst getName] [list tail [$bterm getName] $inst]
    }
  }
  return $ends
}

# ----------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------

# Root of a clock pin's net: the port, or the first cell that is no
# repeater or clock gate (the ring test clock mux, for instance)
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return "port:[[lindex $bterms 0] getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "net:[$net getName]"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[scan_is_repeater $master]} {
      set net [[scan_input_iterm $inst] getNet]
    } elseif {[string match ICG* $master]} {
      set net [scan_iterm_net $inst CLK]
    } else {
      return "cell:[$inst getName]"
    }
  }
  return "net:unknown"
}

# ----------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------

# Inversions from a net to a sink pin (an iterm, or a port when target is
# a bterm), through repeaters; -1 when the pin is not reached
proc scan_link_parity {net target} {
  set front [list [list $net 0]]
  for {set hop 0} {$hop < 16 && [llength $front]} {incr hop} {
    set next {}
    foreach entry $front {
      lassign $entry net parity
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {$bterm eq $target} {
          return $parity
        }
      }
      foreach iterm [$net getITerms] {
        if {$iterm eq $target} {
          return $parity
        }
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[scan_is_repeater $master]} {
          set flip [scan_is_inverter $master]
          lappend next [list [[scan_output_iterm $inst] getNet] [expr {$parity ^ $flip}]]
        }
      }
    }
    set front $next
  }
  return -1
}

# ----------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------

# Remove a net left without loads, with the tie cells and repeaters that
# drove only it. The walk back stops at the kept net, which the caller is
# about to connect: repair may have buffered a scan output straight into
# the register that the stitch now moves away.
proc scan_remove_dangling {net {keep "NULL"}} {
  while {$net ne "NULL" && $net ne $keep} {
    if {[llength [$net getBTerms]]} {
      return
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    set net "NULL"
    if {$driver eq "NULL"} {
      return
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[scan_is_repeater $master]} {
      set net [[scan_input_iterm $inst] getNet]
      odb::dbInst_destroy $inst
    } elseif {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    }
  }
}

proc scan_new_net {block name} {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    set base $name
    for {set n 1} {$net ne "NULL"} {incr n} {
      set name "${base}_$n"
      set net [$block findNet $name]
    }
  }
  return [odb::dbNet_create $block $name]
}

proc scan_place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
