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

  // ----------------------------------------------------------------------
  // Scan ports, stitched after placement
  // ----------------------------------------------------------------------

  assign scan_out = 4'd0;

  // ----------------------------------------------------------------------
  // Slice number register
  // ----------------------------------------------------------------------

  // The number is a constant tie in the top, and this register keeps the
  // port off every internal path like any other slice input.
  logic [2:0] slice_id_reg;

  always_ff @(posedge clk_core) begin
    slice_id_reg <= slice_id;
  end

  // ----------------------------------------------------------------------
  // Nets between units
  // ----------------------------------------------------------------------

  logic         bist_active;
  logic [1:0]   bist_bank_ce;
  logic         bist_bank_we;
  logic [7:0]   bist_bank_addr;
  logic [127:0] bist_bank_wdata;
  logic         bist_bank_read;
  logic         bist_bank_select;
  logic         bist_stage_ren;
  logic [5:0]   bist_stage_raddr;
  logic         bist_stage_wen;
  logic [5:0]   bist_stage_waddr;
  logic [63:0]  bist_stage_wdata;

  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [7:0]   bank0_addr;
  logic [7:0]   bank1_addr;
  logic [127:0] bank0_wdata;
  logic [127:0] bank1_wdata;
  logic [127:0] bank0_rdata;
  logic [127:0] bank1_rdata;
  logic [127:0] read_data;

  logic         stage_ren;
  logic [5:0]   stage0_raddr;
  logic [5:0]   stage1_raddr;
  logic         stage_wen;
  logic [5:0]   stage0_waddr;
  logic [5:0]   stage1_waddr;
  logic [63:0]  stage0_wdata;
  logic [63:0]  stage1_wdata;
  logic [63:0]  stage0_rdata;
  logic [63:0]  stage1_rdata;
  logic [63:0]  stage0_read_reg;
  logic [63:0]  stage1_read_reg;

  logic         unpack_rd_valid;
  logic [8:0]   unpack_rd_row;
  logic         drain_rd_valid;
  logic [8:0]   drain_rd_row;
  logic         drain_rd_grant;
  logic                read_gap;
  logic [1:0]          fill_wr_valid;
  logic                fill_wr_urgent;
  logic [1:0][7:0]     fill_wr_addr;
  logic [1:0][127:0]   fill_wr_data;
  logic [1:0]          fill_wr_grant;
  logic [1:0]          pack_wr_valid;
  logic                pack_wr_stalled;
  logic [1:0][7:0]     pack_wr_addr;
  logic [1:0][127:0]   pack_wr_data;
  logic [1:0]          pack_wr_grant;

  logic         unpack_tile_valid;
  logic         unpack_tile_ready;
  logic [4:0]   unpack_tile_buf;
  logic [1:0]   unpack_tile_format;
  logic         unpack_tile_layout;
  logic [1:0]   unpack_tile_xpose;
  logic [8:0]   unpack_tile_base;
  logic [9:0]   unpack_tile_size;
  logic [8:0]   unpack_tile_offset;
  logic [4:0]   unpack_tile_rows;
  logic         unpack_tile_job_last;
  logic         unpack_release_valid;
  logic [4:0]   unpack_release_buf;
  logic [4:0]   unpack_release_rows;
  logic         unpack_release_job_last;
  logic         unpack_overflow;

  logic         pack_tile_valid;
  logic         pack_tile_ready;
  logic [4:0]   pack_tile_buf;
  logic [1:0]   pack_tile_format;
  logic         pack_tile_layout;
  logic [8:0]   pack_tile_base;
  logic [9:0]   pack_tile_size;
  logic [8:0]   pack_tile_offset;
  logic [4:0]   pack_tile_rows;
  logic         pack_tile_job_last;
  logic         pack_commit_valid;
  logic [4:0]   pack_commit_buf;
  logic [4:0]   pack_commit_rows;
  logic         pack_commit_job_last;
  logic         pack_last_error;
  logic         lane_valid;
  logic [127:0] lane_data;
  logic         lane_last;
  logic         lane_pop;

  logic         xp_slot_ok;
  logic         xp_empty;
  logic         xp_slot_take;
  logic         xp_in_valid;
  logic [127:0] xp_in_data;
  logic         xp_in_full;
  logic         xp_out_valid;
  logic [127:0] xp_out_data;
  logic         xp_out_route;
  logic         xp_claim;
  logic         xp_claim_ok;
  logic         tx_head_valid;
  logic [127:0] tx_head_data;
  logic         tx_pop;
  logic         rx_valid;
  logic [127:0] rx_data;
  logic         rx_take;
  logic         rx_overflow;

  // ----------------------------------------------------------------------
  // Circular-buffer banks
  // ----------------------------------------------------------------------

  dmu_sram_sp u_bank0 (
    .clk        (clk_core),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank0_addr),
    .wdata      (bank0_wdata),
    .rdata      (bank0_rdata),
    .bist_en    (bist_active),
    .bist_ce    (bist_bank_ce[0]),
    .bist_we    (bist_bank_we),
    .bist_addr  (bist_bank_addr),
    .bist_wdata (bist_bank_wdata)
  );

  dmu_sram_sp u_bank1 (
    .clk        (clk_core),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank1_addr),
    .wdata      (bank1_wdata),
    .rdata      (bank1_rdata),
    .bist_en    (bist_active),
    .bist_ce    (bist_bank_ce[1]),
    .bist_we    (bist_bank_we),
    .bist_addr  (bist_bank_addr),
    .bist_wdata (bist_bank_wdata)
  );

  dmu_bank_arb u_bank_arb (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .bist_active  (bist_active),
    .bist_read    (bist_bank_read),
    .bist_bank    (bist_bank_select),
    .unpack_valid (unpack_rd_valid),
    .unpack_row   (unpack_rd_row),
    .read_gap     (read_gap),
    .drain_valid  (drain_rd_valid),
    .drain_row    (drain_rd_row),
    .drain_grant  (drain_rd_grant),
    .fill_valid   (fill_wr_valid),
    .fill_urgent  (fill_wr_urgent),
    .fill_addr    (fill_wr_addr),
    .fill_data    (fill_wr_data),
    .fill_grant   (fill_wr_grant),
    .pack_valid   (pack_wr_valid),
    .pack_stalled (pack_wr_stalled),
    .pack_addr    (pack_wr_addr),
    .pack_data    (pack_wr_data),
    .pack_grant   (pack_wr_grant),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank0_addr   (bank0_addr),
    .bank1_addr   (bank1_addr),
    .bank0_wdata  (bank0_wdata),
    .bank1_wdata  (bank1_wdata),
    .bank0_rdata  (bank0_rdata),
    .bank1_rdata  (bank1_rdata),
    .read_data    (read_data)
  );

  // ----------------------------------------------------------------------
  // Unpacker, staging macros and transpose
  // ----------------------------------------------------------------------

  dmu_unpack u_unpack (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .bist_active      (bist_active),
    .read_gap         (read_gap),
    .tile_valid       (unpack_tile_valid),
    .tile_ready       (unpack_tile_ready),
    .tile_buf         (unpack_tile_buf),
    .tile_format      (unpack_tile_format),
    .tile_layout      (unpack_tile_layout),
    .tile_xpose       (unpack_tile_xpose),
    .tile_base        (unpack_tile_base),
    .tile_size        (unpack_tile_size),
    .tile_offset      (unpack_tile_offset),
    .tile_rows        (unpack_tile_rows),
    .tile_job_last    (unpack_tile_job_last),
    .rd_valid         (unpack_rd_valid),
    .rd_row           (unpack_rd_row),
    .rd_data          (read_data),
    .release_valid    (unpack_release_valid),
    .release_buf      (unpack_release_buf),
    .release_rows     (unpack_release_rows),
    .release_job_last (unpack_release_job_last),
    .xp_slot_ok       (xp_slot_ok),
    .xp_empty         (xp_empty),
    .xp_slot_take     (xp_slot_take),
    .xp_in_valid      (xp_in_valid),
    .xp_in_data       (xp_in_data),
    .xp_in_full       (xp_in_full),
    .xp_out_valid     (xp_out_valid),
    .xp_out_data      (xp_out_data),
    .xp_out_route     (xp_out_route),
    .xp_claim         (xp_claim),
    .xp_claim_ok      (xp_claim_ok),
    .tx_head_valid    (tx_head_valid),
    .tx_head_data     (tx_head_data),
    .tx_pop           (tx_pop),
    .rx_valid         (rx_valid),
    .rx_data          (rx_data),
    .rx_take          (rx_take),
    .unp_lane_valid   (unp_lane_valid),
    .unp_lane_data    (unp_lane_data),
    .unp_lane_last    (unp_lane_last),
    .unp_lane_credit  (unp_lane_credit),
    .fifo_overflow    (unpack_overflow)
  );

  dmu_sram_2p u_stage0 (
    .clk        (clk_core),
    .ren        (stage_ren),
    .raddr      (stage0_raddr),
    .rdata      (stage0_rdata),
    .wen        (stage_wen),
    .waddr      (stage0_waddr),
    .wdata      (stage0_wdata),
    .bist_en    (bist_active),
    .bist_ren   (bist_stage_ren),
    .bist_raddr (bist_stage_raddr),
    .bist_wen   (bist_stage_wen),
    .bist_waddr (bist_stage_waddr),
    .bist_wdata (bist_stage_wdata)
  );

  dmu_sram_2p u_stage1 (
    .clk        (clk_core),
    .ren        (stage_ren),
    .raddr      (stage1_raddr),
    .rdata      (stage1_rdata),
    .wen        (stage_wen),
    .waddr      (stage1_waddr),
    .wdata      (stage1_wdata),
    .bist_en    (bist_active),
    .bist_ren   (bist_stage_ren),
    .bist_raddr (bist_stage_raddr),
    .bist_wen   (bist_stage_wen),
    .bist_waddr (bist_stage_waddr),
    .bist_wdata (bist_stage_wdata)
  );

  dmu_xpose u_xpose (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .slice_id        (slice_id_reg),
    .bist_active     (bist_active),
    .in_valid        (xp_in_valid),
    .in_data         (xp_in_data),
    .in_full         (xp_in_full),
    .slot_take       (xp_slot_take),
    .slot_ok         (xp_slot_ok),
    .empty           (xp_empty),
    .out_valid       (xp_out_valid),
    .out_data        (xp_out_data),
    .out_route       (xp_out_route),
    .claim           (xp_claim),
    .claim_ok        (xp_claim_ok),
    .stage_ren       (stage_ren),
    .stage0_raddr    (stage0_raddr),
    .stage1_raddr    (stage1_raddr),
    .stage_wen       (stage_wen),
    .stage0_waddr    (stage0_waddr),
    .stage1_waddr    (stage1_waddr),
    .stage0_wdata    (stage0_wdata),
    .stage1_wdata    (stage1_wdata),
    .stage0_rdata    (stage0_rdata),
    .stage1_rdata    (stage1_rdata),
    .bist_read       (bist_stage_ren),
    .stage0_read_reg (stage0_read_reg),
    .stage1_read_reg (stage1_read_reg),
    .tx_head_valid   (tx_head_valid),
    .tx_head_data    (tx_head_data),
    .tx_pop          (tx_pop),
    .xbar_tx_valid   (xbar_tx_valid),
    .xbar_tx_dest    (xbar_tx_dest),
    .xbar_tx_data    (xbar_tx_data),
    .xbar_tx_credit  (xbar_tx_credit),
    .xbar_rx_valid   (xbar_rx_valid),
    .xbar_rx_data    (xbar_rx_data),
    .xbar_rx_credit  (xbar_rx_credit),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .rx_take         (rx_take),
    .rx_overflow     (rx_overflow)
  );

  // ----------------------------------------------------------------------
  // Packer
  // ----------------------------------------------------------------------

  dmu_pack u_pack (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .tile_valid      (pack_tile_valid),
    .tile_ready      (pack_tile_ready),
    .tile_buf        (pack_tile_buf),
    .tile_format     (pack_tile_format),
    .tile_layout     (pack_tile_layout),
    .tile_base       (pack_tile_base),
    .tile_size       (pack_tile_size),
    .tile_offset     (pack_tile_offset),
    .tile_rows       (pack_tile_rows),
    .tile_job_last   (pack_tile_job_last),
    .lane_valid      (lane_valid),
    .lane_data       (lane_data),
    .lane_last       (lane_last),
    .lane_pop        (lane_pop),
    .wr_valid        (pack_wr_valid),
    .wr_addr         (pack_wr_addr),
    .wr_data         (pack_wr_data),
    .wr_grant        (pack_wr_grant),
    .wr_stalled      (pack_wr_stalled),
    .commit_valid    (pack_commit_valid),
    .commit_buf      (pack_commit_buf),
    .commit_rows     (pack_commit_rows),
    .commit_job_last (pack_commit_job_last),
    .last_error      (pack_last_error)
  );

  // ----------------------------------------------------------------------
  // Jobs, buffer state, NoC rows
  // ----------------------------------------------------------------------

  dmu_slice_ctl u_slice_ctl (
    .clk                     (clk_core),
    .rst_n                   (rst_n),
    .bist_active             (bist_active),
    .job_valid               (job_valid),
    .job_kind                (job_kind),
    .job_desc                (job_desc),
    .job_done                (job_done),
    .cfg_valid               (cfg_valid),
    .cfg_buf                 (cfg_buf),
    .cfg_base                (cfg_base),
    .cfg_size                (cfg_size),
    .trk_commit_valid        (trk_commit_valid),
    .trk_commit_buf          (trk_commit_buf),
    .trk_commit_rows         (trk_commit_rows),
    .trk_release_valid       (trk_release_valid),
    .trk_release_buf         (trk_release_buf),
    .trk_release_rows        (trk_release_rows),
    .trk_wr_valid            (trk_wr_valid),
    .trk_wr_buf              (trk_wr_buf),
    .trk_wr_ptr              (trk_wr_ptr),
    .trk_rd_valid            (trk_rd_valid),
    .trk_rd_buf              (trk_rd_buf),
    .trk_rd_ptr              (trk_rd_ptr),
    .pck_lane_valid          (pck_lane_valid),
    .pck_lane_data           (pck_lane_data),
    .pck_lane_last           (pck_lane_last),
    .pck_lane_credit         (pck_lane_credit),
    .lane_valid              (lane_valid),
    .lane_data               (lane_data),
    .lane_last               (lane_last),
    .lane_pop                (lane_pop),
    .fill_valid              (fill_valid),
    .fill_buf                (fill_buf),
    .fill_last               (fill_last),
    .fill_data               (fill_data),
    .fill_credit             (fill_credit),
    .drain_valid             (drain_valid),
    .drain_data              (drain_data),
    .drain_last              (drain_last),
    .drain_credit            (drain_credit),
    .unpack_tile_valid       (unpack_tile_valid),
    .unpack_tile_ready       (unpack_tile_ready),
    .unpack_tile_buf         (unpack_tile_buf),
    .unpack_tile_format      (unpack_tile_format),
    .unpack_tile_layout      (unpack_tile_layout),
    .unpack_tile_xpose       (unpack_tile_xpose),
    .unpack_tile_base        (unpack_tile_base),
    .unpack_tile_size        (unpack_tile_size),
    .unpack_tile_offset      (unpack_tile_offset),
    .unpack_tile_rows        (unpack_tile_rows),
    .unpack_tile_job_last    (unpack_tile_job_last),
    .unpack_release_valid    (unpack_release_valid),
    .unpack_release_buf      (unpack_release_buf),
    .unpack_release_rows     (unpack_release_rows),
    .unpack_release_job_last (unpack_release_job_last),
    .pack_tile_valid         (pack_tile_valid),
    .pack_tile_ready         (pack_tile_ready),
    .pack_tile_buf           (pack_tile_buf),
    .pack_tile_format        (pack_tile_format),
    .pack_tile_layout        (pack_tile_layout),
    .pack_tile_base          (pack_tile_base),
    .pack_tile_size          (pack_tile_size),
    .pack_tile_offset        (pack_tile_offset),
    .pack_tile_rows          (pack_tile_rows),
    .pack_tile_job_last      (pack_tile_job_last),
    .pack_commit_valid       (pack_commit_valid),
    .pack_commit_buf         (pack_commit_buf),
    .pack_commit_rows        (pack_commit_rows),
    .pack_commit_job_last    (pack_commit_job_last),
    .fill_wr_valid           (fill_wr_valid),
    .fill_wr_urgent          (fill_wr_urgent),
    .fill_wr_addr            (fill_wr_addr),
    .fill_wr_data            (fill_wr_data),
    .fill_wr_grant           (fill_wr_grant),
    .drain_rd_valid          (drain_rd_valid),
    .drain_rd_row            (drain_rd_row),
    .drain_rd_grant          (drain_rd_grant),
    .read_data               (read_data),
    .pack_last_error         (pack_last_error),
    .unpack_overflow         (unpack_overflow),
    .rx_overflow             (rx_overflow),
    .slice_error             (slice_error)
  );

  // ----------------------------------------------------------------------
  // Memory BIST
  // ----------------------------------------------------------------------

  dmu_mbist u_mbist (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .bist_start      (bist_start),
    .bist_active     (bist_active),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bank_ce         (bist_bank_ce),
    .bank_we         (bist_bank_we),
    .bank_addr       (bist_bank_addr),
    .bank_wdata      (bist_bank_wdata),
    .bank_read       (bist_bank_read),
    .bank_select     (bist_bank_select),
    .read_data       (read_data),
    .stage_ren       (bist_stage_ren),
    .stage_raddr     (bist_stage_raddr),
    .stage_wen       (bist_stage_wen),
    .stage_waddr     (bist_stage_waddr),
    .stage_wdata     (bist_stage_wdata),
    .stage0_read_reg (stage0_read_reg),
    .stage1_read_reg (stage1_read_reg)
  );

endmodule
