# ----------------------------------------------------------------------
# floorplan.tcl        Slice pins by interface, then scan flops
# ----------------------------------------------------------------------

source $::env(COMMON_FLOW)/pins.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# ----------------------------------------------------------------------
# North edge: NoC rows above the banks, stream lanes above the unpacker
# and packer
# ----------------------------------------------------------------------

place_pin_row north M5 2.0 [expr {0.52 * $width}] {
  drain_valid drain_last drain_credit drain_data[*]
  fill_valid fill_buf[*] fill_last fill_credit fill_data[*]
}
place_pin_row north M5 [expr {0.54 * $width}] [expr {$width - 2.0}] {
  pck_lane_valid pck_lane_last pck_lane_credit pck_lane_data[*]
  unp_lane_valid unp_lane_last unp_lane_credit unp_lane_data[*]
}

# ----------------------------------------------------------------------
# East (inner) edge: crossbar above the clock, tracker, jobs and
# configuration below it
# ----------------------------------------------------------------------

place_pin_row east M4 [expr {0.5 * $height + 1.0}] [expr {$height - 2.0}] {
  xbar_rx_credit xbar_rx_valid xbar_rx_data[*]
  xbar_tx_credit xbar_tx_valid xbar_tx_dest[*] xbar_tx_data[*]
}
place_pin_row east M4 [expr {0.5 * $height - 0.5}] [expr {0.5 * $height + 0.5}] {
  clk_core
}
place_pin_row east M4 2.0 [expr {0.5 * $height - 1.0}] {
  cfg_valid cfg_buf[*] cfg_base[*] cfg_size[*]
  job_valid job_kind[*] job_desc[*] job_done[*]
  trk_rd_valid trk_rd_buf[*] trk_rd_ptr[*]
  trk_wr_valid trk_wr_buf[*] trk_wr_ptr[*]
  trk_release_valid trk_release_buf[*] trk_release_rows[*]
  trk_commit_valid trk_commit_buf[*] trk_commit_rows[*]
  rst_n
}

# ----------------------------------------------------------------------
# South edge: test, identity and errors
# ----------------------------------------------------------------------

place_pin_row south M5 [expr {0.35 * $width}] [expr {0.65 * $width}] {
  slice_id[*] slice_error[*]
  bist_start bist_done bist_fail[*]
  scan_mode scan_en scan_in[*] scan_out[*]
}

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

if {$::env(SLICE_SCAN)} {
  set ::scan_enable_port scan_en
  set ::scan_port_in     {scan_in*}
  set ::scan_port_out    {scan_out*}
  source $::env(SCAN_FLOW)/swap.tcl
}
