# ----------------------------------------------------------------------
# swap.tcl             Replace flops by their scan twins
# ----------------------------------------------------------------------
#
# Settings, each set by the calling hook or left at its default
#   ::scan_enable_port       scan enable port
#   ::scan_port_in           scan input ports (pattern)
#   ::scan_port_out          scan output ports (pattern)
#   ::scan_exclude           instances kept out of the chains (patterns)
#   ::scan_exclude_clocks    clocks whose registers are kept out

source [file join [file dirname [info script]] procs.tcl]

if {![info exists ::scan_enable_port]}    { set ::scan_enable_port    scan_en }
if {![info exists ::scan_port_in]}        { set ::scan_port_in        {scan_in*} }
if {![info exists ::scan_port_out]}       { set ::scan_port_out       {scan_out*} }
if {![info exists ::scan_exclude]}        { set ::scan_exclude        {*u_rst_core* *u_rst_ring* *sync_stage*} }
if {![info exists ::scan_exclude_clocks]} { set ::scan_exclude_clocks {tck} }

set scan_block [ord::get_db_block]
set scan_db    [ord::get_db]

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------

set scan_enable_bterm [$scan_block findBTerm $::scan_enable_port]
if {$scan_enable_bterm eq "NULL"} {
  error "scan swap: no port $::scan_enable_port"
}
set scan_enable_net [$scan_enable_bterm getNet]

# ----------------------------------------------------------------------
# Registers kept out
# ----------------------------------------------------------------------

set scan_kept [dict create]

foreach inst [$scan_block getInsts] {
  set name [$inst getName]
  if {![scan_is_flop [[$inst getMaster] getName]]} {
    continue
  }
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      dict set scan_kept $name "pattern $pattern"
      break
    }
  }
}

# A head register shifts through its data input, straight from its scan
# port. The tail registers are swapped, since the stitch reaches them by
# their scan inputs.
dict for {name entry} [scan_end_registers $scan_block] {
  if {[lindex $entry 0] eq "head"} {
    dict set scan_kept $name "head register of [lindex $entry 1]"
  }
}

foreach clock_name $::scan_exclude_clocks {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] == 0} {
    continue
  }
  foreach register [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $register]
    dict set scan_kept [$inst getName] "clock $clock_name"
  }
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# The scan twin is a new instance under the old name. SI loops back to the
# flop's own QN until the stitch, so that placement sees no new net.
proc scan_swap_flop {block inst twin enable_net} {
  set name   [$inst getName]
  set nets   [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status   [$inst getPlacementStatus]
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  foreach pin {CLK D} {
    if {[dict exists $nets $pin]} {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
  }

  if {[dict exists $nets QN]} {
    set output [dict get $nets QN]
  } else {
    set output [scan_new_net $block "scan_qn_[$scan getId]"]
  }
  if {[dict exists $nets Q]} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx3_ASAP7_75t_R] "${name}_scan_q"]
    [$inverter findITerm A] connect $output
    [$inverter findITerm Y] connect [dict get $nets Q]
  }
  [$scan findITerm QN] connect $output
  [$scan findITerm SI] connect $output
  [$scan findITerm SE] connect $enable_net

  if {$status ne "NONE"} {
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  $scan setDoNotTouch $dont_touch
  return $scan
}

set scan_swapped 0
set scan_no_twin [dict create]

foreach inst [$scan_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![scan_is_flop $master] || [scan_is_scan_flop $master]} {
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
      dict incr scan_no_twin $master
    }
    continue
  }
  if {[dict exists $scan_kept [$inst getName]]} {
    continue
  }
  set twin [scan_twin $master]
  if {$twin eq ""} {
    dict incr scan_no_twin $master
    continue
  }
  scan_swap_flop $scan_block $inst $twin $scan_enable_net
  incr scan_swapped
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

puts "scan swap: $scan_swapped flops now scan flops, [dict size $scan_kept] instances kept out"
dict for {name reason} $scan_kept {
  puts "scan swap:   kept out $name ($reason)"
}
dict for {master count} $scan_no_twin {
  puts "scan swap:   $count $master without a scan twin, not scanned"
}
