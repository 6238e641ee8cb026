# ----------------------------------------------------------------------
# drop_breakdown.tcl   Static drop of one supply net, layer by layer
# ----------------------------------------------------------------------

# The first solve has every layer at the kit's resistance. Each later solve
# makes one more layer ideal, from the bumps down, so the drop that a layer
# adds at a point is the difference between two neighbouring solves.

proc fail {message} {
  puts stderr "drop_breakdown: $message"
  exit 1
}

foreach name {DEF_IN LEFS NET VOLTS SOURCES POWERS OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(DEF_IN) $::env(LEFS) $::env(SOURCES) $::env(POWERS)] {
  if {![file readable $file]} {
    fail "can't read $file"
  }
}
set ideal_layers {}
if {[info exists ::env(IDEAL_LAYERS)]} {
  set ideal_layers $::env(IDEAL_LAYERS)
}
set net_name $::env(NET)
file mkdir $::env(OUT_DIR)

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block findNet $net_name] eq "NULL"} {
  fail "no net $net_name in $::env(DEF_IN)"
}

# Sheet resistance and cut resistance
# Values are the kit's, in ohms a square and ohms a cut. The kit gives M8
# and M9 no resistance, so they take M7's.
set resistance {
  M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.380
  M7 0.401  M8 0.401  M9 0.401
  V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2
  V7 8.2    V8 6.3
}
proc set_resistances {tech resistance ideal} {
  dict for {name ohms} $resistance {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      fail "the technology has no layer $name"
    }
    if {[lsearch -exact $ideal $name] >= 0} {
      set ohms 1e-6
    }
    $layer setResistance $ohms
  }
}
foreach name $ideal_layers {
  if {![dict exists $resistance $name]} {
    fail "IDEAL_LAYERS names $name, which has no resistance here"
  }
}

# Supplies and instance powers
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(VOLTS) }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}
set powered 0
set watts 0.0
set missing 0
set file [open $::env(POWERS)]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name power
  # The layout keeps the brackets of bus names escaped
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set name [string map {[ \\[ ] \\]} $name]
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  set_pdnsim_inst_power -inst $name -power $power
  incr powered
  set watts [expr {$watts + $power}]
}
close $file
if {$powered == 0} {
  fail "no instance of $::env(POWERS) is in the layout"
}
puts [format "drop_breakdown: %d instances powered, %.2f mW, %d names not in the layout" \
  $powered [expr {$watts * 1e3}] $missing]

# One solve a step
set steps [list full]
for {set index 0} {$index < [llength $ideal_layers]} {incr index} {
  lappend steps [lindex $ideal_layers $index]
}
set done {}
foreach step $steps {
  if {$step ne "full"} {
    lappend done $step
  }
  set_resistances $tech $resistance $done
  psm::clear_solvers
  set voltages [file join $::env(OUT_DIR) $net_name.$step.csv]
  file delete $voltages
  analyze_power_grid -net $net_name -vsrc $::env(SOURCES) -voltage_file $voltages
  if {![file exists $voltages]} {
    fail "the solve with $done ideal wrote no voltages"
  }
  puts "drop_breakdown: step $step done"
}
