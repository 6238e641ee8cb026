// ----------------------------------------------------------------------
// dmu_slice.sv         Slice partition: banks, unpacker, packer, BIST
// ----------------------------------------------------------------------

module dmu_slice
  import dmu_pkg::*;
(
  // Clock, reset, identity
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,

  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,

  // Jobs
  input  logic         job_valid,
  input  logic [1:0]   job_kind,
  input  logic [31:0]  job_desc,
  output logic [2:0]   job_done,

  // Buffer configuration
  input  logic         cfg_valid,
  input  logic [4:0]   cfg_buf,
  input  logic [8:0]   cfg_base,
  input  logic [9:0]   cfg_size,

  // Commits and releases to the tracker
  output logic         trk_commit_valid,
  output logic [4:0]   trk_commit_buf,
  output logic [4:0]   trk_commit_rows,
  output logic         trk_release_valid,
  output logic [4:0]   trk_release_buf,
  output logic [4:0]   trk_release_rows,

  // Pointer updates from the tracker
  input  logic         trk_wr_valid,
  input  logic [4:0]   trk_wr_buf,
  input  logic [9:0]   trk_wr_ptr,
  input  logic         trk_rd_valid,
  input  logic [4:0]   trk_rd_buf,
  input  logic [9:0]   trk_rd_ptr,

  // Unpack lane, credit-based push to the top
  output logic         unp_lane_valid,
  output logic [127:0] unp_lane_data,
  output logic         unp_lane_last,
  input  logic         unp_lane_credit,

  // Pack lane, credit-based push from the top
  input  logic         pck_lane_valid,
  input  logic [127:0] pck_lane_data,
  input  logic         pck_lane_last,
  output logic         pck_lane_credit,

  // Crossbar port
  output logic         xbar_tx_valid,
  output logic [2:0]   xbar_tx_dest,
  output logic [63:0]  xbar_tx_data,
  input  logic         xbar_tx_credit,
  input  logic         xbar_rx_valid,
  input  logic [63:0]  xbar_rx_data,
  output logic         xbar_rx_credit,

  // NoC fill rows
  input  logic         fill_valid,
  input  logic [4:0]   fill_buf,
  input  logic         fill_last,
  input  logic [127:0] fill_data,
  output logic         fill_credit,

  // NoC drain rows
  output logic         drain_valid,
  output logic [127:0] drain_data,
  output logic         drain_last,
  input  logic         drain_credit,

  // Error flags
  output logic [3:0]   slice_error
);

endmodule
