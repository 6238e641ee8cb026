# ----------------------------------------------------------------------
# place.tcl            Scan chains stitched after global placement
# ----------------------------------------------------------------------

if {$::env(SLICE_SCAN) && $::env(SLICE_SCAN_STITCH)} {
  set ::scan_chain_count 4
  set ::scan_enable_port scan_en
  set ::scan_port_in     {scan_in*}
  set ::scan_port_out    {scan_out*}
  set ::scan_chain_file  $::env(RESULTS_DIR)/scan_chains.json
  source $::env(SCAN_FLOW)/stitch.tcl
}
