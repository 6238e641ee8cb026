# ----------------------------------------------------------------------
# long_nets.tcl        Upper layers for the top's long signal nets
# ----------------------------------------------------------------------

# Every signal net whose pins span more than TOP_LONG_NET_SPAN um in x is
# held to the layers TOP_LONG_NET_LAYERS by laypnr's set_net_routing,
# which the global router, the repairs and detailed routing keep to as far
# as they can; nets behind buffers that repair adds take it over. Such
# nets run along the row channels, whose M2, M4 and M6 the channels' own
# cells and their local nets fill, and can leave the channel for M6 over
# the slices, which the slices leave open between their own shapes.
# A span of 0 or none leaves every net on the flow's layers.
proc long_net_layers {} {
  if {![info exists ::env(TOP_LONG_NET_SPAN)] || $::env(TOP_LONG_NET_SPAN) eq ""
      || $::env(TOP_LONG_NET_SPAN) <= 0} {
    puts "long_nets: none held"
    return
  }
  set block [ord::get_db_block]
  set span  [expr {round($::env(TOP_LONG_NET_SPAN) * [$block getDbUnitsPerMicron])}]
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} { continue }
    set xs {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] placed x y
      if {$placed} { lappend xs $x }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[llength $xs] < 2} { continue }
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $span} {
      lappend names [$net getName]
    }
  }
  if {[llength $names]} {
    set_net_routing -layers $::env(TOP_LONG_NET_LAYERS) [get_nets $names]
  }
  puts "long_nets: [llength $names] nets over $::env(TOP_LONG_NET_SPAN) um held to $::env(TOP_LONG_NET_LAYERS)"
}
long_net_layers
