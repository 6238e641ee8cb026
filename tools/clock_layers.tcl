# ----------------------------------------------------------------------
# clock_layers.tcl     Upper layers for the top's clock tree by script
# ----------------------------------------------------------------------

# The nets of the trunk, branches, taps, bin feeds and the ring feed that
# the clock script places (flow/dmu/clock_tree.tcl) are held to the layers
# TOP_CLOCK_TREE_LAYERS by laypnr's set_net_routing, which the global
# router, the repairs and detailed routing keep to as far as they can.
# These nets run 80 um from buffer to buffer, so their wire sets much of
# each stage's delay, and M6 and M7 have about 60% of the resistance of
# M4 and M5. The builder's nets below the bin roots and the pads keep the
# flow's clock layers. An empty setting leaves every net on those layers.
proc clock_tree_layers {} {
  if {![info exists ::env(TOP_CLOCK_TREE_LAYERS)] || $::env(TOP_CLOCK_TREE_LAYERS) eq ""} {
    puts "clock_layers: none held"
    return
  }
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clock_(trunk|branch|tap|ring)_[0-9_]+_out$|^clock_bin_[0-9_]+_feed_[0-9]+_out$} [$net getName]]} {
      lappend names [$net getName]
    }
  }
  if {![llength $names]} {
    error "clock_layers: no net of the tree by script found"
  }
  set_net_routing -layers $::env(TOP_CLOCK_TREE_LAYERS) [get_nets $names]
  puts "clock_layers: [llength $names] nets of the tree by script held to $::env(TOP_CLOCK_TREE_LAYERS)"
}
clock_tree_layers
