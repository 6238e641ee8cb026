// ----------------------------------------------------------------------
// dmu_slice_ctl.sv     Slice jobs, buffer copies, commits and releases
// ----------------------------------------------------------------------

module dmu_slice_ctl
  import dmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_active,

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

  // Tracker
  output logic         trk_commit_valid,
  output logic [4:0]   trk_commit_buf,
  output logic [4:0]   trk_commit_rows,
  output logic         trk_release_valid,
  output logic [4:0]   trk_release_buf,
  output logic [4:0]   trk_release_rows,
  input  logic         trk_wr_valid,
  input  logic [4:0]   trk_wr_buf,
  input  logic [9:0]   trk_wr_ptr,
  input  logic         trk_rd_valid,
  input  logic [4:0]   trk_rd_buf,
  input  logic [9:0]   trk_rd_ptr,

  // Pack lane
  input  logic         pck_lane_valid,
  input  logic [127:0] pck_lane_data,
  input  logic         pck_lane_last,
  output logic         pck_lane_credit,
  output logic         lane_valid,
  output logic [127:0] lane_data,
  output logic         lane_last,
  input  logic         lane_pop,

  // NoC fill and drain
  input  logic         fill_valid,
  input  logic [4:0]   fill_buf,
  input  logic         fill_last,
  input  logic [127:0] fill_data,
  output logic         fill_credit,
  output logic         drain_valid,
  output logic [127:0] drain_data,
  output logic         drain_last,
  input  logic         drain_credit,

  // Unpack tiles and releases
  output logic         unpack_tile_valid,
  input  logic         unpack_tile_ready,
  output logic [4:0]   unpack_tile_buf,
  output logic [1:0]   unpack_tile_format,
  output logic         unpack_tile_layout,
  output logic [1:0]   unpack_tile_xpose,
  output logic [8:0]   unpack_tile_base,
  output logic [9:0]   unpack_tile_size,
  output logic [8:0]   unpack_tile_offset,
  output logic [4:0]   unpack_tile_rows,
  output logic         unpack_tile_job_last,
  input  logic         unpack_release_valid,
  input  logic [4:0]   unpack_release_buf,
  input  logic [4:0]   unpack_release_rows,
  input  logic         unpack_release_job_last,

  // Pack tiles and commits
  output logic         pack_tile_valid,
  input  logic         pack_tile_ready,
  output logic [4:0]   pack_tile_buf,
  output logic [1:0]   pack_tile_format,
  output logic         pack_tile_layout,
  output logic [8:0]   pack_tile_base,
  output logic [9:0]   pack_tile_size,
  output logic [8:0]   pack_tile_offset,
  output logic [4:0]   pack_tile_rows,
  output logic         pack_tile_job_last,
  input  logic         pack_commit_valid,
  input  logic [4:0]   pack_commit_buf,
  input  logic [4:0]   pack_commit_rows,
  input  logic         pack_commit_job_last,

  // Bank requests of the fill writer and the drain reader
  output logic [1:0]        fill_wr_valid,
  output logic              fill_wr_urgent,
  output logic [1:0][7:0]   fill_wr_addr,
  output logic [1:0][127:0] fill_wr_data,
  input  logic [1:0]        fill_wr_grant,
  output logic         drain_rd_valid,
  output logic [8:0]   drain_rd_row,
  input  logic         drain_rd_grant,
  input  logic [127:0] read_data,

  // Error events from the units
  input  logic         pack_last_error,
  input  logic         unpack_overflow,
  input  logic         rx_overflow,
  output logic [3:0]   slice_error
);

  localparam int JOB_DEPTH = 4;

  // ----------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------

  logic        job_in_valid;
  logic [1:0]  job_in_kind;
  logic [31:0] job_in_desc;
  logic        cfg_in_valid;
  logic [4:0]  cfg_in_buf;
  logic [8:0]  cfg_in_base;
  logic [9:0]  cfg_in_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_in_valid <= 1'b0;
      cfg_in_valid <= 1'b0;
    end else begin
      job_in_valid <= job_valid;
      cfg_in_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    job_in_kind <= job_kind;
    job_in_desc <= job_desc;
    cfg_in_buf  <= cfg_buf;
    cfg_in_base <= cfg_base;
    cfg_in_size <= cfg_size;
  end

  // ----------------------------------------------------------------------
  // Job queues, four a kind
  // ----------------------------------------------------------------------

  logic [4:0] desc_buf;
  logic [1:0] desc_format;
  logic       desc_layout;
  logic [1:0] desc_xpose;
  logic [7:0] desc_tiles;
  logic       desc_bad;
  logic [2:0] queue_push;
  logic [2:0] queue_full;
  logic [2:0] queue_valid;
  logic [2:0] queue_pop;
  logic       job_drop;

  assign desc_buf    = job_in_desc[DESC_BUF_LSB +: 5];
  assign desc_format = job_in_desc[DESC_FMT_LSB +: 2];
  assign desc_layout = job_in_desc[DESC_LAYOUT_BIT];
  assign desc_xpose  = job_in_desc[DESC_XPOSE_LSB +: 2];
  assign desc_tiles  = job_in_desc[DESC_TILES_LSB +: 8];
  assign desc_bad    = (desc_buf >= 5'(NUM_BUFFERS)) || (job_in_kind == 2'd3) ||
                       ((job_in_kind == JOB_UNPACK) && (desc_xpose == 2'd3));

  always_comb begin
    for (int k = 0; k < 3; k++)
      queue_push[k] = job_in_valid && !desc_bad && (job_in_kind == 2'(k)) && !queue_full[k];
  end

  assign job_drop = job_in_valid && !(|queue_push);

  logic [17:0] unpack_job;
  logic [15:0] pack_job;
  logic [15:0] drain_job;

  dmu_fifo #(.WIDTH(18), .DEPTH(JOB_DEPTH)) u_unpack_jobs (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (queue_push[JOB_UNPACK]),
    .push_data  ({desc_buf, desc_format, desc_layout, desc_xpose, desc_tiles}),
    .pop        (queue_pop[JOB_UNPACK]),
    .head_valid (queue_valid[JOB_UNPACK]),
    .head_data  (unpack_job),
    .full       (queue_full[JOB_UNPACK]),
    .count      ()
  );

  dmu_fifo #(.WIDTH(16), .DEPTH(JOB_DEPTH)) u_pack_jobs (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (queue_push[JOB_PACK]),
    .push_data  ({desc_buf, desc_format, desc_layout, desc_tiles}),
    .pop        (queue_pop[JOB_PACK]),
    .head_valid (queue_valid[JOB_PACK]),
    .head_data  (pack_job),
    .full       (queue_full[JOB_PACK]),
    .count      ()
  );

  dmu_fifo #(.WIDTH(16), .DEPTH(JOB_DEPTH)) u_drain_jobs (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (queue_push[JOB_DRAIN]),
    .push_data  ({desc_buf, desc_format, desc_layout, desc_tiles}),
    .pop        (queue_pop[JOB_DRAIN]),
    .head_valid (queue_valid[JOB_DRAIN]),
    .head_data  (drain_job),
    .full       (queue_full[JOB_DRAIN]),
    .count      ()
  );

  // ----------------------------------------------------------------------
  // Buffer configuration, pointer copies and local heads
  // ----------------------------------------------------------------------

  // The heads run ahead of the tracker's copies by the tiles claimed here;
  // the offsets keep the ring position, so a size that does not divide 1024 wraps cleanly.
  logic [8:0] buf_base    [NUM_BUFFERS];
  logic [9:0] buf_size    [NUM_BUFFERS];
  logic [9:0] wr_copy     [NUM_BUFFERS];
  logic [9:0] rd_copy     [NUM_BUFFERS];
  logic [9:0] wr_head     [NUM_BUFFERS];
  logic [8:0] wr_offset   [NUM_BUFFERS];
  logic [9:0] rd_head     [NUM_BUFFERS];
  logic [8:0] rd_offset   [NUM_BUFFERS];

  logic [4:0] unpack_sel;
  logic [4:0] pack_sel;
  logic [4:0] drain_sel;
  logic [4:0] fill_sel;
  logic       unpack_claim;
  logic       pack_claim;
  logic       drain_claim;
  logic       fill_claim;
  logic [9:0] unpack_claim_head;
  logic [9:0] pack_claim_head;
  logic [9:0] drain_claim_head;
  logic [9:0] fill_claim_head;
  logic [8:0] unpack_claim_offset;
  logic [8:0] pack_claim_offset;
  logic [8:0] drain_claim_offset;
  logic [8:0] fill_claim_offset;
  logic       same_write;
  logic       same_read;
  logic       unpack_moved;
  logic       pack_moved;
  logic       drain_moved;
  logic       fill_moved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BUFFERS; b++) begin
        buf_base[b]  <= 9'd0;
        buf_size[b]  <= 10'd0;
        wr_copy[b]   <= 10'd0;
        rd_copy[b]   <= 10'd0;
        wr_head[b]   <= 10'd0;
        wr_offset[b] <= 9'd0;
        rd_head[b]   <= 10'd0;
        rd_offset[b] <= 9'd0;
      end
    end else begin
      for (int b = 0; b < NUM_BUFFERS; b++) begin
        if (cfg_in_valid && (cfg_in_buf == 5'(b))) begin
          buf_base[b]  <= cfg_in_base;
          buf_size[b]  <= cfg_in_size;
          wr_copy[b]   <= 10'd0;
          rd_copy[b]   <= 10'd0;
          wr_head[b]   <= 10'd0;
          wr_offset[b] <= 9'd0;
          rd_head[b]   <= 10'd0;
          rd_offset[b] <= 9'd0;
        end else begin
          // The copies are the capture registers of the pointer broadcast, so a
          // commit reaches them in its fourth cycle
          if (trk_wr_valid && (trk_wr_buf == 5'(b)))
            wr_copy[b] <= trk_wr_ptr;
          if (trk_rd_valid && (trk_rd_buf == 5'(b)))
            rd_copy[b] <= trk_rd_ptr;
          if (pack_claim && (pack_sel == 5'(b))) begin
            wr_head[b]   <= pack_claim_head;
            wr_offset[b] <= pack_claim_offset;
          end else if (fill_claim && (fill_sel == 5'(b))) begin
            wr_head[b]   <= fill_claim_head;
            wr_offset[b] <= fill_claim_offset;
          end
          if (unpack_claim && (unpack_sel == 5'(b))) begin
            rd_head[b]   <= unpack_claim_head;
            rd_offset[b] <= unpack_claim_offset;
          end else if (drain_claim && (drain_sel == 5'(b))) begin
            rd_head[b]   <= drain_claim_head;
            rd_offset[b] <= drain_claim_offset;
          end
        end
      end
    end
  end

  // Reads cover only the configured entries, since NUM_BUFFERS need not be a power of 2
  function automatic logic [9:0] pick10(input logic [9:0] values [NUM_BUFFERS], input logic [4:0] index);
    pick10 = values[0];
    for (int b = 1; b < NUM_BUFFERS; b++) begin
      if (index == 5'(b))
        pick10 = values[b];
    end
  endfunction

  function automatic logic [8:0] pick9(input logic [8:0] values [NUM_BUFFERS], input logic [4:0] index);
    pick9 = values[0];
    for (int b = 1; b < NUM_BUFFERS; b++) begin
      if (index == 5'(b))
        pick9 = values[b];
    end
  endfunction

  // ----------------------------------------------------------------------
  // Claim order
  // ----------------------------------------------------------------------

  // Pack claims before fill, and unpack before drain, when both name one
  // buffer in one cycle. Every claimer holds its buffer for three cycles
  // before it claims, so the compares that hold it off can be registered.
  always_ff @(posedge clk) begin
    same_write <= (pack_sel == fill_sel);
    same_read  <= (unpack_sel == drain_sel);
  end

  // A claimer whose buffer's head was moved by the other claimer or by a
  // configuration write reloads its head and checks its space again. These
  // compares see the current buffers, because a claimer that has just chosen
  // its buffer loads a head from before the move.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpack_moved <= 1'b0;
      pack_moved   <= 1'b0;
      drain_moved  <= 1'b0;
      fill_moved   <= 1'b0;
    end else begin
      unpack_moved <= (drain_claim && (drain_sel == unpack_sel)) || (cfg_in_valid && (cfg_in_buf == unpack_sel));
      pack_moved   <= (fill_claim && (fill_sel == pack_sel)) || (cfg_in_valid && (cfg_in_buf == pack_sel));
      drain_moved  <= (unpack_claim && (unpack_sel == drain_sel)) || (cfg_in_valid && (cfg_in_buf == drain_sel));
      fill_moved   <= (pack_claim && (pack_sel == fill_sel)) || (cfg_in_valid && (cfg_in_buf == fill_sel));
    end
  end

  // ----------------------------------------------------------------------
  // Tile claims
  // ----------------------------------------------------------------------

  dmu_tile_claim #(.WRITE_SIDE(1'b0)) u_unpack_claim (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_active   (bist_active),
    .job_valid     (queue_valid[JOB_UNPACK]),
    .job_pop       (queue_pop[JOB_UNPACK]),
    .job_buf       (unpack_job[17:13]),
    .job_format    (unpack_job[12:11]),
    .job_layout    (unpack_job[10]),
    .job_xpose     (unpack_job[9:8]),
    .job_tiles     (unpack_job[7:0]),
    .sel_buf       (unpack_sel),
    .head_moved    (unpack_moved),
    .claim_hold    (1'b0),
    .buf_copy      (pick10(wr_copy, unpack_sel)),
    .buf_own_copy  (pick10(rd_copy, unpack_sel)),
    .buf_head      (pick10(rd_head, unpack_sel)),
    .buf_offset    (pick9(rd_offset, unpack_sel)),
    .buf_base      (pick9(buf_base, unpack_sel)),
    .buf_size      (pick10(buf_size, unpack_sel)),
    .claim         (unpack_claim),
    .claim_head    (unpack_claim_head),
    .claim_offset  (unpack_claim_offset),
    .tile_valid    (unpack_tile_valid),
    .tile_ready    (unpack_tile_ready),
    .tile_buf      (unpack_tile_buf),
    .tile_format   (unpack_tile_format),
    .tile_layout   (unpack_tile_layout),
    .tile_xpose    (unpack_tile_xpose),
    .tile_base     (unpack_tile_base),
    .tile_size     (unpack_tile_size),
    .tile_offset   (unpack_tile_offset),
    .tile_rows     (unpack_tile_rows),
    .tile_job_last (unpack_tile_job_last)
  );

  dmu_tile_claim #(.WRITE_SIDE(1'b1)) u_pack_claim (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_active   (bist_active),
    .job_valid     (queue_valid[JOB_PACK]),
    .job_pop       (queue_pop[JOB_PACK]),
    .job_buf       (pack_job[15:11]),
    .job_format    (pack_job[10:9]),
    .job_layout    (pack_job[8]),
    .job_xpose     (2'd0),
    .job_tiles     (pack_job[7:0]),
    .sel_buf       (pack_sel),
    .head_moved    (pack_moved),
    .claim_hold    (1'b0),
    .buf_copy      (pick10(rd_copy, pack_sel)),
    .buf_own_copy  (pick10(wr_copy, pack_sel)),
    .buf_head      (pick10(wr_head, pack_sel)),
    .buf_offset    (pick9(wr_offset, pack_sel)),
    .buf_base      (pick9(buf_base, pack_sel)),
    .buf_size      (pick10(buf_size, pack_sel)),
    .claim         (pack_claim),
    .claim_head    (pack_claim_head),
    .claim_offset  (pack_claim_offset),
    .tile_valid    (pack_tile_valid),
    .tile_ready    (pack_tile_ready),
    .tile_buf      (pack_tile_buf),
    .tile_format   (pack_tile_format),
    .tile_layout   (pack_tile_layout),
    .tile_xpose    (),
    .tile_base     (pack_tile_base),
    .tile_size     (pack_tile_size),
    .tile_offset   (pack_tile_offset),
    .tile_rows     (pack_tile_rows),
    .tile_job_last (pack_tile_job_last)
  );

  logic       drain_tile_valid;
  logic       drain_tile_ready;
  logic [4:0] drain_tile_buf;
  logic [8:0] drain_tile_base;
  logic [9:0] drain_tile_size;
  logic [8:0] drain_tile_offset;
  logic [4:0] drain_tile_rows;
  logic       drain_tile_job_last;

  dmu_tile_claim #(.WRITE_SIDE(1'b0)) u_drain_claim (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_active   (bist_active),
    .job_valid     (queue_valid[JOB_DRAIN]),
    .job_pop       (queue_pop[JOB_DRAIN]),
    .job_buf       (drain_job[15:11]),
    .job_format    (drain_job[10:9]),
    .job_layout    (drain_job[8]),
    .job_xpose     (2'd0),
    .job_tiles     (drain_job[7:0]),
    .sel_buf       (drain_sel),
    .head_moved    (drain_moved),
    .claim_hold    (unpack_claim && same_read),
    .buf_copy      (pick10(wr_copy, drain_sel)),
    .buf_own_copy  (pick10(rd_copy, drain_sel)),
    .buf_head      (pick10(rd_head, drain_sel)),
    .buf_offset    (pick9(rd_offset, drain_sel)),
    .buf_base      (pick9(buf_base, drain_sel)),
    .buf_size      (pick10(buf_size, drain_sel)),
    .claim         (drain_claim),
    .claim_head    (drain_claim_head),
    .claim_offset  (drain_claim_offset),
    .tile_valid    (drain_tile_valid),
    .tile_ready    (drain_tile_ready),
    .tile_buf      (drain_tile_buf),
    .tile_format   (),
    .tile_layout   (),
    .tile_xpose    (),
    .tile_base     (drain_tile_base),
    .tile_size     (drain_tile_size),
    .tile_offset   (drain_tile_offset),
    .tile_rows     (drain_tile_rows),
    .tile_job_last (drain_tile_job_last)
  );

  // ----------------------------------------------------------------------
  // Drain reader and fill writer
  // ----------------------------------------------------------------------

  logic       drain_release_valid;
  logic [4:0] drain_release_buf;
  logic [4:0] drain_release_rows;
  logic       drain_release_job_last;
  logic       fill_commit_valid;
  logic [4:0] fill_commit_buf;
  logic [4:0] fill_commit_rows;
  logic       fill_error;
  logic       fill_overflow;

  dmu_drain u_drain (
    .clk              (clk),
    .rst_n            (rst_n),
    .tile_valid       (drain_tile_valid),
    .tile_ready       (drain_tile_ready),
    .tile_buf         (drain_tile_buf),
    .tile_base        (drain_tile_base),
    .tile_size        (drain_tile_size),
    .tile_offset      (drain_tile_offset),
    .tile_rows        (drain_tile_rows),
    .tile_job_last    (drain_tile_job_last),
    .rd_valid         (drain_rd_valid),
    .rd_row           (drain_rd_row),
    .rd_grant         (drain_rd_grant),
    .read_data        (read_data),
    .drain_valid      (drain_valid),
    .drain_data       (drain_data),
    .drain_last       (drain_last),
    .drain_credit     (drain_credit),
    .release_valid    (drain_release_valid),
    .release_buf      (drain_release_buf),
    .release_rows     (drain_release_rows),
    .release_job_last (drain_release_job_last)
  );

  dmu_fill u_fill (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_active  (bist_active),
    .fill_valid   (fill_valid),
    .fill_buf     (fill_buf),
    .fill_last    (fill_last),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit),
    .sel_buf      (fill_sel),
    .head_moved   (fill_moved),
    .claim_hold   (pack_claim && same_write),
    .buf_copy     (pick10(rd_copy, fill_sel)),
    .buf_own_copy (pick10(wr_copy, fill_sel)),
    .buf_head     (pick10(wr_head, fill_sel)),
    .buf_offset   (pick9(wr_offset, fill_sel)),
    .buf_base     (pick9(buf_base, fill_sel)),
    .buf_size     (pick10(buf_size, fill_sel)),
    .claim        (fill_claim),
    .claim_head   (fill_claim_head),
    .claim_offset (fill_claim_offset),
    .wr_valid     (fill_wr_valid),
    .wr_urgent    (fill_wr_urgent),
    .wr_addr      (fill_wr_addr),
    .wr_data      (fill_wr_data),
    .wr_grant     (fill_wr_grant),
    .commit_valid (fill_commit_valid),
    .commit_buf   (fill_commit_buf),
    .commit_rows  (fill_commit_rows),
    .fill_error   (fill_error),
    .overflow     (fill_overflow)
  );

  // ----------------------------------------------------------------------
  // Pack lane FIFO
  // ----------------------------------------------------------------------

  logic         lane_in_valid;
  logic [127:0] lane_in_data;
  logic         lane_in_last;
  logic         lane_full;
  logic         lane_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_in_valid   <= 1'b0;
      pck_lane_credit <= 1'b0;
      lane_overflow   <= 1'b0;
    end else begin
      lane_in_valid   <= pck_lane_valid;
      pck_lane_credit <= lane_pop && lane_valid;
      lane_overflow   <= lane_in_valid && lane_full && !lane_pop;
    end
  end

  always_ff @(posedge clk) begin
    lane_in_data <= pck_lane_data;
    lane_in_last <= pck_lane_last;
  end

  dmu_fifo #(.WIDTH(129), .DEPTH(PCK_CREDITS)) u_lane_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (lane_in_valid),
    .push_data  ({lane_in_last, lane_in_data}),
    .pop        (lane_pop),
    .head_valid (lane_valid),
    .head_data  ({lane_last, lane_data}),
    .full       (lane_full),
    .count      ()
  );

  // ----------------------------------------------------------------------
  // Commit and release merging, pack and unpack first
  // ----------------------------------------------------------------------

  logic       fill_pending;
  logic [4:0] fill_pending_buf;
  logic [4:0] fill_pending_rows;
  logic       drain_pending;
  logic [4:0] drain_pending_buf;
  logic [4:0] drain_pending_rows;
  logic       drain_pending_last;
  logic       fill_waits;
  logic       drain_waits;

  // Pack's commit and unpack's release leave registers in their units and go
  // straight to the tracker ports, because both lie on the loop of a reader
  // that follows a writer on one small buffer.
  assign fill_waits  = pack_commit_valid;
  assign drain_waits = unpack_release_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending      <= 1'b0;
      drain_pending     <= 1'b0;
      trk_commit_valid  <= 1'b0;
      trk_release_valid <= 1'b0;
      job_done          <= 3'd0;
    end else begin
      if (fill_commit_valid)
        fill_pending <= 1'b1;
      else if (!fill_waits)
        fill_pending <= 1'b0;
      if (drain_release_valid)
        drain_pending <= 1'b1;
      else if (!drain_waits)
        drain_pending <= 1'b0;

      trk_commit_valid  <= pack_commit_valid || fill_pending;
      trk_release_valid <= unpack_release_valid || drain_pending;
      job_done[JOB_PACK]   <= pack_commit_valid && pack_commit_job_last;
      job_done[JOB_UNPACK] <= unpack_release_valid && unpack_release_job_last;
      job_done[JOB_DRAIN]  <= drain_pending && !drain_waits && drain_pending_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_commit_valid) begin
      fill_pending_buf  <= fill_commit_buf;
      fill_pending_rows <= fill_commit_rows;
    end
    if (drain_release_valid) begin
      drain_pending_buf  <= drain_release_buf;
      drain_pending_rows <= drain_release_rows;
      drain_pending_last <= drain_release_job_last;
    end
    trk_commit_buf   <= pack_commit_valid ? pack_commit_buf  : fill_pending_buf;
    trk_commit_rows  <= pack_commit_valid ? pack_commit_rows : fill_pending_rows;
    trk_release_buf  <= unpack_release_valid ? unpack_release_buf  : drain_pending_buf;
    trk_release_rows <= unpack_release_valid ? unpack_release_rows : drain_pending_rows;
  end

  // ----------------------------------------------------------------------
  // Error flags, sticky until reset
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_error <= 4'd0;
    end else begin
      slice_error[0] <= slice_error[0] || job_drop;
      slice_error[1] <= slice_error[1] || pack_last_error;
      slice_error[2] <= slice_error[2] || fill_error;
      slice_error[3] <= slice_error[3] || lane_overflow || fill_overflow || rx_overflow || unpack_overflow;
    end
  end

endmodule
