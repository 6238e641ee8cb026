# ----------------------------------------------------------------------
# scan_chains.tcl      Scan chain definitions traced from a database
# ----------------------------------------------------------------------

source $::env(SCAN_FLOW)/procs.tcl

read_db $::env(ODB_IN)
set block [ord::get_db_block]

set enable_port scan_en
set port_in     {scan_in*}
set port_out    {scan_out*}
set output      $::env(CHAINS_OUT)

# ----------------------------------------------------------------------
# Slice chains
# ----------------------------------------------------------------------

# Each hardened block's own chains, from its chain definition
set block_chains [dict create]
foreach {master path} $::env(BLOCK_CHAINS) {
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach {- scan_in scan_out length parity lockup} [regexp -all -inline \
      {"scan_in": "([^"]+)", "scan_out": "([^"]+)", "length": ([0-9]+), "out_parity": ([01]), "end_lockup": ([01])} $text] {
    dict set block_chains $master $scan_in [list $scan_out $length $parity $lockup]
  }
  dict set block_texts $master $text
}
if {[dict size $block_chains] == 0} {
  error "scan chains: no block chain read from $::env(BLOCK_CHAINS)"
}

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

# Clock tree and domain of a top cell
proc chain_clock {inst} {
  set root [scan_clock_root [$inst findITerm CLK]]
  regsub {^(port|cell|net):} $root {} domain
  return [list top $domain]
}

# Scan sinks reached from a net through repeaters: scan flop SI, latch D,
# a block's scan input or a scan output port. Each as {kind object pin
# parity}.
proc chain_sinks {net source} {
  global port_in port_out
  set sinks {}
  set front [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net parity
      foreach bterm [$net getBTerms] {
        if {[string match $port_out [$bterm getName]]} {
          lappend sinks [list port $bterm [$bterm getName] $parity]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set pin    [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$inst eq $source} {
          continue
        }
        if {[$inst isBlock]} {
          if {[string match $port_in $pin]} {
            lappend sinks [list block $inst $pin $parity]
          }
        } elseif {[scan_is_scan_flop $master] && $pin eq "SI"} {
          lappend sinks [list flop $inst $pin $parity]
        } elseif {[scan_is_latch $master] && $pin eq "D"} {
          lappend sinks [list lockup $inst $pin $parity]
        } elseif {[scan_is_repeater $master]} {
          set output [[scan_output_iterm $inst] getNet]
          if {$output ne "NULL" && ![dict exists $seen $output]} {
            dict set seen $output 1
            lappend next [list $output [expr {$parity ^ [scan_is_inverter $master]}]]
          }
        }
      }
    }
    set front $next
  }
  return $sinks
}

# ----------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------

set ports_in  [scan_ports $block $port_in]
set ports_out [scan_ports $block $port_out]
if {[llength $ports_in] == 0 || [llength $ports_in] != [llength $ports_out]} {
  error "scan chains: [llength $ports_in] scan inputs and [llength $ports_out] scan outputs"
}

set chains {}
set traced [dict create]
foreach in_bterm $ports_in out_bterm $ports_out {
  set chain_name [$in_bterm getName]

  # Head register, reached on its data input from the port
  set head [scan_register_after [$in_bterm getNet]]
  if {$head eq "NULL"} {
    error "scan chains: no head register after $chain_name"
  }
  set parity [scan_link_parity [$in_bterm getNet] [$head findITerm D]]
  set head_out [scan_output_iterm $head]
  set out_pin  [[$head_out getMTerm] getName]
  set parity [expr {$parity ^ ($out_pin eq "QN")}]
  set rows [list [list head $head D $out_pin 1 {*}[chain_clock $head]]]
  set net [$head_out getNet]
  set current $head
  set length 1

  # Follow the scan path to the chain's own scan output
  while 1 {
    set sinks [chain_sinks $net $current]
    if {[llength $sinks] != 1} {
      set names [lmap sink $sinks {expr {[lindex $sink 0] eq "port" ? [lindex $sink 2] : "[[lindex $sink 1] getName]/[lindex $sink 2]"}}]
      error "scan chains: $chain_name has [llength $sinks] scan sinks after [$current getName]: $names"
    }
    lassign [lindex $sinks 0] kind object pin link
    set parity [expr {$parity ^ $link}]
    if {$kind eq "port"} {
      if {$object ne $out_bterm} {
        error "scan chains: $chain_name leaves on $pin, not [$out_bterm getName]"
      }
      break
    }
    set key [expr {$kind eq "block" ? "$object/$pin" : $object}]
    if {[dict exists $traced $key]} {
      error "scan chains: [$object getName] $pin is reached twice, again from $chain_name"
    }
    dict set traced $key $chain_name
    switch $kind {
      lockup {
        lappend rows [list lockup $object D Q 0 {*}[chain_clock $object]]
        set net [scan_iterm_net $object Q]
      }
      flop {
        lappend rows [list flop $object SI QN 1 {*}[chain_clock $object]]
        set parity [expr {$parity ^ 1}]
        set net [scan_iterm_net $object QN]
        incr length
      }
      block {
        set master [[$object getMaster] getName]
        if {![dict exists $block_chains $master $pin]} {
          error "scan chains: no chain definition of $master for $pin"
        }
        lassign [dict get $block_chains $master $pin] block_out bits block_parity block_lockup
        lappend rows [list slice $object $pin $block_out $bits [$object getName] clk_core]
        # The slice's stitch names the lockup that ends its chain k
        # scan_lockup_out_k.
        if {$block_lockup} {
          set lockup_name "scan_lockup_out_[regexp -inline {[0-9]+} $pin]"
          if {[string first "\"inst\": \"$lockup_name\"" [dict get $block_texts $master]] < 0} {
            error "scan chains: $master's chain definition has no $lockup_name"
          }
          lappend rows [list lockup "[$object getName]/$lockup_name" D Q 0 [$object getName] clk_core]
        }
        set parity [expr {$parity ^ $block_parity}]
        set net [scan_iterm_net $object $block_out]
        incr length $bits
      }
    }
    set current $object
  }

  # The register before the port is the tail
  if {[lindex $rows end 0] ne "flop"} {
    error "scan chains: $chain_name has no tail register ahead of [$out_bterm getName]"
  }
  lset rows end 0 tail
  lappend chains [list $chain_name [$out_bterm getName] $length $parity $rows]
}

# Every scan flop must be in a chain
set loose {}
foreach inst [$block getInsts] {
  if {[scan_is_scan_flop [[$inst getMaster] getName]] && ![dict exists $traced $inst]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  error "scan chains: [llength $loose] scan flops in no chain, [lindex $loose 0] first"
}

# ----------------------------------------------------------------------
# Crossings of the lockup latches
# ----------------------------------------------------------------------

# A lockup latch sits on the crossing from the cell before it to the cell
# after it. A slice's cells are on the slice's tree.
proc chain_crossings {rows} {
  set result {}
  set count [llength $rows]
  for {set i 0} {$i < $count} {incr i} {
    set row [lindex $rows $i]
    if {[lindex $row 0] ne "lockup"} {
      lappend result [lappend row -]
      continue
    }
    set before [lindex $rows [expr {$i - 1}]]
    set after  [lindex $rows [expr {$i + 1}]]
    set from "[lindex $before 5]/[lindex $before 6]"
    set to   "[lindex $after 5]/[lindex $after 6]"
    lappend result [lappend row "$from>$to"]
  }
  return $result
}

# ----------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------

proc object_name {object} {
  if {[string match _* $object]} {
    return [$object getName]
  }
  return $object
}

set lengths [lmap chain $chains {lindex $chain 2}]
set channel [open $output w]
puts $channel "# ----------------------------------------------------------------------"
puts $channel "# [format %-20s [file tail $output]] Scan chain definitions of [$block getName]"
puts $channel "# ----------------------------------------------------------------------"
puts $channel "#"
puts $channel "# Generated by scripts/scan_chains.tcl from [file tail $::env(ODB_IN)] of run $::env(RUN_NAME); do not edit."
puts $channel "#"
puts $channel "# Each chain lists its elements from scan input to scan output. Bits"
puts $channel "# count the shift stages: a slice row stands for the slice's own chain,"
puts $channel "# listed in the slice's chain definition, and a lockup latch adds none."
puts $channel "# Inverted 1 means that the scan output shows the complement of what"
puts $channel "# entered. A lockup row names the crossing that it sits on, from the"
puts $channel "# launching tree and domain to the capturing ones."
puts $channel ""
puts $channel [format "%-12s %s" design [$block getName]]
puts $channel [format "%-12s %s" scan_enable "$enable_port high"]
puts $channel [format "%-12s %s" shift_clock "clk_core rise"]
puts $channel [format "%-12s %d" chains [llength $chains]]
puts $channel [format "%-12s %d to %d" length [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
set index 0
foreach chain $chains {
  lassign $chain scan_in scan_out length parity rows
  set rows [chain_crossings $rows]
  set lockups [llength [lsearch -index 0 -all $rows lockup]]
  puts $channel ""
  puts $channel "chain $index $scan_in $scan_out length $length inverted $parity lockups $lockups"
  puts $channel [format "#  %-7s %5s  %-10s %-32s  %-11s %-12s %-48s %s" kind bits tree domain in out instance crossing]
  foreach row $rows {
    lassign $row kind object in out bits tree domain crossing
    puts $channel [format "   %-7s %5d  %-10s %-32s  %-11s %-12s %-48s %s" \
      $kind $bits $tree $domain $in $out [object_name $object] $crossing]
  }
  puts $channel "end"
  incr index
}
close $channel

puts "scan chains: [llength $chains] chains, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], written to $output"
