# ----------------------------------------------------------------------
# checks.tcl           Stop the flow on a broken set-up
# ----------------------------------------------------------------------

# Runs after global placement. Every miss is listed, then the step fails.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

# ----------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------

# The constraints are read again with each query recording what it did not
# find. A query marked -quiet may come back empty.
set ::unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
    return $found
  }]
}
source $::env(FLOW_CHECK_SDC)
foreach query $queries {
  rename ::$query {}
  rename ::checked_$query ::$query
}
foreach miss $::unmatched {
  lappend failures "constraint matches nothing: $miss"
}

# ----------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------

set report [file join $::env(REPORTS_DIR) 3_3_unconstrained.rpt]
check_setup -verbose -unconstrained_endpoints > $report
set file [open $report]
set text [read $file]
close $file
if {[regexp {(\d+) unconstrained endpoints?} $text -> count] && $count > 0} {
  lappend failures "$count unconstrained endpoints, listed in $report"
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Upright, fixed, inside the die, on the site grid and clear of each other
set die    [$block getDieArea]
set row    [lindex [$block getRows] 0]
set site_x [[$row getSite] getWidth]
set site_y [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros $inst
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name turned [$inst getOrient]"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name reaches outside the die"
  }
  if {[$box xMin] % $site_x || [$box yMin] % $site_y} {
    lappend failures [format "macro %s off the site grid at (%.3f, %.3f)" $name \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

# Every supply pin on a net, and each supply net one connected grid. Cells
# are not yet on their rows, so the grid is checked without them.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 10} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected" }
    }
  }
}
if {$loose > 10} {
  lappend failures "[expr {$loose - 10}] more supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file [file join $::env(REPORTS_DIR) 3_3_grid_$net.rpt]} message]} {
    lappend failures "supply $net: $message"
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

foreach failure $failures {
  puts "flow check: $failure"
}
if {[llength $failures]} {
  error "flow checks: [llength $failures] failed"
}
puts "flow checks: constraints, endpoints, macros and supplies pass"
