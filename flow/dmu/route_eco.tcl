# ----------------------------------------------------------------------
# route_eco.tcl        Reroute of the nets the router left in violation
# ----------------------------------------------------------------------

# The nets named in the router's last violation report lose their wires
# and are routed again over the finished design. The stage fails if the
# report can't be read, or if violations remain.

read_db $::env(ODB_IN)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# Nets of the violations
set names {}
set report [open $::env(DRC_IN)]
while {[gets $report line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {net:(\S+)} $sources] {
      if {[string match net:* $source]} continue
      dict set names $source 1
    }
  }
}
close $report

set nets {}
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  lappend nets $net
}
utl::info FLW 751 "[llength $nets] nets in violation are routed again"
if {[llength $nets] == 0} {
  if {[llength [dict keys $names]] > 0} {
    utl::error FLW 752 "no routed net of the violations in $::env(DRC_IN) is in the design"
  }
  utl::info FLW 754 "no violation to repair"
  write_db $::env(ODB_OUT)
  exit 0
}

# Guides for every net, then fresh wires for those in violation
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion
global_route -start_incremental
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route -output_drc $::env(DRC_OUT) -droute_end_iter $::env(ECO_ITERATIONS) -verbose 1
write_db $::env(ODB_OUT)

# Violations left
set left 0
set report [open $::env(DRC_OUT)]
while {[gets $report line] >= 0} {
  if {[string match "*violation type:*" $line]} {
    incr left
  }
}
close $report
utl::info FLW 753 "$left violations after the reroute"
if {$left > 0} {
  exit 1
}
