// ----------------------------------------------------------------------
// dmu_unpack.sv        Unpacker: read addresses, decode, lane output
// ----------------------------------------------------------------------

module dmu_unpack
  import dmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_active,
  input  logic         read_gap,

  // Claimed tile
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [4:0]   tile_buf,
  input  logic [1:0]   tile_format,
  input  logic         tile_layout,
  input  logic [1:0]   tile_xpose,
  input  logic [8:0]   tile_base,
  input  logic [9:0]   tile_size,
  input  logic [8:0]   tile_offset,
  input  logic [4:0]   tile_rows,
  input  logic         tile_job_last,

  // Bank read, always granted outside BIST
  output logic         rd_valid,
  output logic [8:0]   rd_row,
  input  logic [127:0] rd_data,

  // Release of a tile's rows
  output logic         release_valid,
  output logic [4:0]   release_buf,
  output logic [4:0]   release_rows,
  output logic         release_job_last,

  // Transpose unit
  input  logic         xp_slot_ok,
  input  logic         xp_empty,
  output logic         xp_slot_take,
  output logic         xp_in_valid,
  output logic [127:0] xp_in_data,
  output logic         xp_in_full,
  input  logic         xp_out_valid,
  input  logic [127:0] xp_out_data,
  input  logic         xp_out_route,
  input  logic         xp_claim,
  output logic         xp_claim_ok,

  // Crossbar send and receive
  output logic         tx_head_valid,
  output logic [127:0] tx_head_data,
  input  logic         tx_pop,
  input  logic         rx_valid,
  input  logic [127:0] rx_data,
  output logic         rx_take,

  // Unpack lane
  output logic         unp_lane_valid,
  output logic [127:0] unp_lane_data,
  output logic         unp_lane_last,
  input  logic         unp_lane_credit,

  output logic         fifo_overflow
);

  localparam int FIFO_DEPTH  = 11;
  localparam int ORDER_DEPTH = 8;

  // ----------------------------------------------------------------------
  // Read issue
  // ----------------------------------------------------------------------

  logic               cur_valid;
  logic [1:0]         cur_format;
  logic               cur_layout;
  logic [1:0]         cur_xpose;
  logic [8:0]         cur_base;
  logic signed [10:0] cur_offset;
  logic signed [10:0] cur_offset_wrapped;
  logic [4:0]         cur_buf;
  logic [4:0]         cur_rows;
  logic               cur_job_last;
  logic [3:0]         beat;
  logic               exp_phase;
  logic               held_beat;
  logic               exp_ahead;
  logic               slot_read;

  logic               narrow;
  logic               issue;
  logic               issue_last;
  logic               start_tile;
  logic               mode_ok;
  logic [3:0]         rel;
  logic               half;
  logic [4:0]         claims;
  logic               claims_ok;
  logic               order_full;
  logic               pace_ok;
  logic               pace_free;
  logic               paced_issue;
  logic [1:0]         pace_history;

  // The read and decode pipeline takes ten cycles from issue to the FIFO's
  // pop, so the FIFO is sized to one claim a cycle over that loop. A
  // claim comes from the read issue or from the transpose unit, never both
  // in one cycle, since untransposed tiles wait for the transpose unit.
  assign narrow     = (cur_format != FMT_BF16);
  assign claims_ok  = (claims <= 5'(FIFO_DEPTH - 1));
  assign issue      = cur_valid && !bist_active && !read_gap && pace_ok &&
                      (exp_phase || (cur_xpose != XPOSE_NONE) || claims_ok);
  assign issue_last = issue && !exp_phase && (beat == 4'd15);

  // A BFP8 tile's last beat is the upper half of row 7, kept from that
  // row's first read, so its slot reads the next BFP8 tile's exponent row
  // instead. Each BFP8 tile then takes 16 reads in 16 issue cycles.
  assign held_beat  = (cur_format == FMT_BFP8) && !exp_phase && (beat == 4'd15);
  assign exp_ahead  = start_tile && held_beat && (tile_format == FMT_BFP8);
  assign slot_read  = !held_beat || exp_ahead;

  // A full transpose leaves one tile in 32 cycles, so its 16 beat reads
  // need only every second slot. They go in pairs, at most two in any four
  // cycles, which leaves pack the slots that it needs on both banks. A BFP8
  // exponent row is read outside the count, so that BFP8 keeps 32 cycles.
  // The pace is decided a cycle ahead, to keep it off the issue path.
  assign paced_issue = issue && !exp_phase;
  assign pace_ok     = (cur_xpose != XPOSE_FULL) || exp_phase || pace_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_history <= 2'b00;
      pace_free    <= 1'b1;
    end else begin
      pace_history <= {pace_history[0], paced_issue};
      pace_free    <= (2'(paced_issue) + 2'(pace_history[0]) + 2'(pace_history[1])) < 2'd2;
    end
  end

  // Untransposed tiles wait for the transpose unit to empty, so that lane order holds
  assign mode_ok    = (tile_xpose == XPOSE_NONE) ? xp_empty : xp_slot_ok;
  assign start_tile = tile_valid && (!cur_valid || issue_last) && !order_full && mode_ok && !bist_active;
  assign tile_ready   = start_tile;
  assign xp_slot_take = start_tile && (tile_xpose != XPOSE_NONE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      beat      <= 4'd0;
      exp_phase <= 1'b0;
    end else if (start_tile) begin
      cur_valid <= 1'b1;
      beat      <= 4'd0;
      exp_phase <= (tile_format == FMT_BFP8) && !exp_ahead;
    end else if (issue) begin
      if (exp_phase) begin
        exp_phase <= 1'b0;
      end else begin
        beat <= beat + 4'd1;
        if (issue_last)
          cur_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_tile) begin
      cur_format         <= tile_format;
      cur_layout         <= tile_layout;
      cur_xpose          <= tile_xpose;
      cur_base           <= tile_base;
      cur_offset         <= $signed({2'b00, tile_offset});
      cur_offset_wrapped <= $signed({2'b00, tile_offset}) - $signed({1'b0, tile_size});
      cur_buf            <= tile_buf;
      cur_rows           <= tile_rows;
      cur_job_last       <= tile_job_last;
    end
  end

  // Row and half of each beat
  always_comb begin
    half = 1'b0;
    if (exp_phase) begin
      rel = 4'd8;
    end else if (!narrow) begin
      rel = (cur_layout == LAYOUT_FACE) ? beat : {beat[2:0], beat[3]};
    end else if (cur_layout == LAYOUT_FACE) begin
      rel  = {1'b0, beat[3:1]};
      half = beat[0];
    end else begin
      rel  = {1'b0, beat[2:0]};
      half = beat[3];
    end
  end

  // Release once the tile's last row is read
  always_ff @(posedge clk) begin
    if (!rst_n)
      release_valid <= 1'b0;
    else
      release_valid <= issue_last;
  end

  always_ff @(posedge clk) begin
    if (issue_last) begin
      release_buf      <= cur_buf;
      release_rows     <= cur_rows;
      release_job_last <= cur_job_last;
    end
  end

  // ----------------------------------------------------------------------
  // Address stages
  // ----------------------------------------------------------------------

  // Tag: exponent row, beat, held half, half, group, format, transpose mode
  localparam int TAG_BITS = 1 + 1 + 1 + 1 + 3 + 2 + 2;

  logic                a1_valid;
  logic                a1_read;
  logic                a2_valid;
  logic [8:0]          next_exp_sum;
  logic signed [10:0]  next_exp_sum_wrapped;
  logic [8:0]          a1_sum;
  logic signed [10:0]  a1_sum_wrapped;
  logic [8:0]          a1_base;
  logic [TAG_BITS-1:0] a1_tag;
  logic [TAG_BITS-1:0] a2_tag;
  logic                t3_valid;
  logic [TAG_BITS-1:0] t3_tag;
  logic                t4_valid;
  logic [TAG_BITS-1:0] t4_tag;
  logic [8:0]          ring_offset;
  logic                read_held;

  // A read whose bank access finds the banks taken by BIST waits there, with
  // the read behind it, and goes once BIST lets the banks go. Without the
  // wait its beat would carry a stale read data register.
  assign read_held = rd_valid && bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
      a1_read  <= 1'b0;
      a2_valid <= 1'b0;
      rd_valid <= 1'b0;
      t3_valid <= 1'b0;
      t4_valid <= 1'b0;
    end else begin
      a1_valid <= issue || (a1_valid && read_held);
      a1_read  <= (issue && slot_read) || (a1_read && read_held);
      a2_valid <= a1_valid || read_held;
      rd_valid <= a1_read || read_held;
      t3_valid <= a2_valid && !read_held;
      t4_valid <= t3_valid;
    end
  end

  // Exponent row of the claimed tile, read in the held beat's slot
  assign next_exp_sum         = 9'({2'b00, tile_offset} + 11'sd8);
  assign next_exp_sum_wrapped = $signed({2'b00, tile_offset}) - $signed({1'b0, tile_size}) + 11'sd8;

  assign ring_offset = (a1_sum_wrapped >= 11'sd0) ? a1_sum_wrapped[8:0] : a1_sum;

  always_ff @(posedge clk) begin
    if (!read_held) begin
      if (held_beat) begin
        a1_sum         <= next_exp_sum;
        a1_sum_wrapped <= next_exp_sum_wrapped;
        a1_base        <= tile_base;
      end else begin
        a1_sum         <= 9'(cur_offset + $signed({7'd0, rel}));
        a1_sum_wrapped <= cur_offset_wrapped + $signed({7'd0, rel});
        a1_base        <= cur_base;
      end
      a1_tag <= {exp_phase || exp_ahead, !exp_phase, held_beat, half, rel[2:0], cur_format, cur_xpose};
      rd_row <= a1_base + ring_offset;
      a2_tag <= a1_tag;
    end
    t3_tag <= a2_tag;
    t4_tag <= t3_tag;
  end

  // ----------------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------------

  logic         t4_exp;
  logic         t4_beat;
  logic         t4_held;
  logic         t4_half;
  logic [2:0]   t4_group;
  logic [1:0]   t4_format;
  logic [1:0]   t4_xpose;
  logic [63:0]  exponent_row;
  logic [63:0]  held_half;
  logic         d1_valid;
  logic [1:0]   d1_format;
  logic [1:0]   d1_xpose;
  logic [127:0] d1_data;
  logic [7:0]   d1_exponent;
  logic         d2_valid;
  logic [1:0]   d2_xpose;
  logic         d3_valid;
  logic [1:0]   d3_xpose;
  logic         d4_valid;
  logic [1:0]   d4_xpose;
  logic [127:0] decoded;

  assign {t4_exp, t4_beat, t4_held, t4_half, t4_group, t4_format, t4_xpose} = t4_tag;

  // The exponent row arrives ahead of its tile's mantissa rows. In a held
  // beat's slot it belongs to the next tile, and the held beat still takes
  // its group's exponent from the old row at this edge.
  always_ff @(posedge clk) begin
    if (t4_valid && t4_exp)
      exponent_row <= rd_data[63:0];
  end

  // Upper half of a BFP8 tile's row 7 for its last beat
  always_ff @(posedge clk) begin
    if (t4_valid && t4_beat && !t4_held && !t4_half && (t4_format == FMT_BFP8) && (t4_group == 3'd7))
      held_half <= rd_data[127:64];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
      d4_valid <= 1'b0;
    end else begin
      d1_valid <= t4_valid && t4_beat;
      d2_valid <= d1_valid;
      d3_valid <= d2_valid;
      d4_valid <= d3_valid;
    end
  end

  always_ff @(posedge clk) begin
    d1_format   <= t4_format;
    d1_xpose    <= t4_xpose;
    d1_exponent <= exponent_row[8*t4_group +: 8];
    if (t4_format == FMT_BF16)
      d1_data <= rd_data;
    else if (t4_held)
      d1_data <= {64'd0, held_half};
    else
      d1_data <= {64'd0, t4_half ? rd_data[127:64] : rd_data[63:0]};
    d2_xpose <= d1_xpose;
    d3_xpose <= d2_xpose;
    d4_xpose <= d3_xpose;
  end

  dmu_decode u_decode (
    .clk         (clk),
    .in_format   (d1_format),
    .in_data     (d1_data),
    .in_exponent (d1_exponent),
    .out_beat    (decoded)
  );

  assign xp_in_valid = d4_valid && (d4_xpose != XPOSE_NONE);
  assign xp_in_data  = decoded;
  assign xp_in_full  = (d4_xpose == XPOSE_FULL);

  // ----------------------------------------------------------------------
  // Output FIFO, entries route to the lane or to the crossbar
  // ----------------------------------------------------------------------

  logic         fifo_push;
  logic [128:0] fifo_in;
  logic         fifo_pop;
  logic         fifo_head_valid;
  logic [128:0] fifo_head;
  logic         fifo_full;
  logic         lane_pop;

  always_comb begin
    fifo_push = 1'b0;
    fifo_in   = {1'b0, decoded};
    if (xp_out_valid) begin
      fifo_push = 1'b1;
      fifo_in   = {xp_out_route, xp_out_data};
    end else if (d4_valid && (d4_xpose == XPOSE_NONE)) begin
      fifo_push = 1'b1;
    end
  end

  dmu_fifo #(
    .WIDTH (129),
    .DEPTH (FIFO_DEPTH)
  ) u_beat_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (fifo_push),
    .push_data  (fifo_in),
    .pop        (fifo_pop),
    .head_valid (fifo_head_valid),
    .head_data  (fifo_head),
    .full       (fifo_full),
    .count      ()
  );

  assign tx_head_valid = fifo_head_valid && fifo_head[128];
  assign tx_head_data  = fifo_head[127:0];
  assign fifo_pop      = lane_pop || (tx_pop && tx_head_valid);
  assign xp_claim_ok   = claims_ok;

  // Entries claimed at issue and freed at pop
  always_ff @(posedge clk) begin
    if (!rst_n)
      claims <= 5'd0;
    else
      claims <= claims + 5'(issue && !exp_phase && (cur_xpose == XPOSE_NONE)) + 5'(xp_claim) - 5'(fifo_pop);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fifo_overflow <= 1'b0;
    else
      fifo_overflow <= (fifo_push && fifo_full && !fifo_pop) ||
                       (xp_out_valid && d4_valid && (d4_xpose == XPOSE_NONE));
  end

  // ----------------------------------------------------------------------
  // Lane order: each tile's beats come from the FIFO or from the crossbar
  // ----------------------------------------------------------------------

  logic       order_head_valid;
  logic       order_head_remote;
  logic       order_pop;
  logic [3:0] lane_beat;
  logic [3:0] lane_credits;
  logic       credit_in;
  logic       send;
  logic       send_remote;

  dmu_fifo #(
    .WIDTH (1),
    .DEPTH (ORDER_DEPTH)
  ) u_order_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (start_tile),
    .push_data  (tile_xpose == XPOSE_FULL),
    .pop        (order_pop),
    .head_valid (order_head_valid),
    .head_data  (order_head_remote),
    .full       (order_full),
    .count      ()
  );

  assign send_remote = order_head_valid && order_head_remote && rx_valid;
  // A credit returned in the previous cycle is spent at once, to shorten the credit loop
  assign send        = ((lane_credits != 4'd0) || credit_in) &&
                       (send_remote ||
                        (order_head_valid && !order_head_remote && fifo_head_valid && !fifo_head[128]));
  assign lane_pop    = send && !order_head_remote;
  assign rx_take     = send && order_head_remote;
  assign order_pop   = send && (lane_beat == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in      <= 1'b0;
      lane_credits   <= 4'(UNP_CREDITS);
      lane_beat      <= 4'd0;
      unp_lane_valid <= 1'b0;
      unp_lane_last  <= 1'b0;
    end else begin
      credit_in      <= unp_lane_credit;
      lane_credits   <= lane_credits + 4'(credit_in) - 4'(send);
      unp_lane_valid <= send;
      unp_lane_last  <= send && (lane_beat == 4'd15);
      if (send)
        lane_beat <= lane_beat + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (send)
      unp_lane_data <= order_head_remote ? rx_data : fifo_head[127:0];
  end

endmodule
