# ----------------------------------------------------------------------
# place.tcl            Scan chains through the slices, then flow checks
# ----------------------------------------------------------------------

# Fill output registers at their slice pins, where TOP_PLACE_GROUPS is 1
# (config.mk says when)
if {$::env(TOP_PLACE_GROUPS)} {
  source $::env(TOP_ROOT)/flow/dmu/place_groups.tcl
}

# Chain 4s + k runs from its head register through slice s's chain k to
# its tail register, so the slices' own chain files are read.
if {$::env(TOP_SCAN) && $::env(TOP_SCAN_STITCH)} {
  set ::scan_enable_port  scan_en
  set ::scan_port_in      {scan_in*}
  set ::scan_port_out     {scan_out*}
  set ::scan_block_chains [list dmu_slice $::env(SLICE_SCAN_CHAINS)]
  set ::scan_block_clock  clk_core
  set ::scan_chain_file   $::env(RESULTS_DIR)/scan_chains.json
  source $::env(SCAN_FLOW)/stitch.tcl
}

source $::env(TOP_ROOT)/flow/dmu/checks.tcl
