// ----------------------------------------------------------------------
// dmu_pack.sv          Packer: row assembly, encode, write-back, commit
// ----------------------------------------------------------------------

module dmu_pack
  import dmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Claimed tile
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [4:0]   tile_buf,
  input  logic [1:0]   tile_format,
  input  logic         tile_layout,
  input  logic [8:0]   tile_base,
  input  logic [9:0]   tile_size,
  input  logic [8:0]   tile_offset,
  input  logic [4:0]   tile_rows,
  input  logic         tile_job_last,

  // Pack lane FIFO head
  input  logic         lane_valid,
  input  logic [127:0] lane_data,
  input  logic         lane_last,
  output logic         lane_pop,

  // Bank write requests, one waiting row for each bank
  output logic [1:0]        wr_valid,
  output logic [1:0][7:0]   wr_addr,
  output logic [1:0][127:0] wr_data,
  input  logic [1:0]        wr_grant,
  output logic              wr_stalled,

  // Commit and errors
  output logic         commit_valid,
  output logic [4:0]   commit_buf,
  output logic [4:0]   commit_rows,
  output logic         commit_job_last,
  output logic         last_error
);

  localparam int QUEUE_DEPTH = 12;
  localparam int QUEUE_WIDTH = 9 + 128 + 1 + 5 + 5 + 1;
  localparam int ENCODE_STAGES = 5;

  // ----------------------------------------------------------------------
  // Current tile
  // ----------------------------------------------------------------------

  logic              cur_valid;
  logic [4:0]        cur_buf;
  logic [1:0]        cur_format;
  logic              cur_layout;
  logic [8:0]        cur_base;
  logic signed [10:0] cur_offset;
  logic signed [10:0] cur_offset_wrapped;
  logic [4:0]        cur_rows;
  logic              cur_job_last;
  logic [3:0]        beat;
  logic              last_path_encode;

  logic              cur_encode;
  logic              tile_encode;
  logic              makes_row;
  logic              makes_exp_row;
  logic              beat_last;
  logic              pop;
  logic              start_tile;
  logic              pipe_idle;
  logic [3:0]        claims;
  logic              claims_ok;
  logic [3:0]        rel;
  logic [3:0]        claim_count;

  assign cur_encode  = (cur_format != FMT_BF16);
  assign tile_encode = (tile_format != FMT_BF16);
  assign beat_last   = (beat == 4'd15);

  // A pair of beats completes a row: odd beats in face layout, beats 8-15 row-major
  always_comb begin
    if (!cur_encode)
      makes_row = 1'b1;
    else if (cur_layout == LAYOUT_FACE)
      makes_row = beat[0];
    else
      makes_row = beat[3];
  end

  // A pop claims up to two rows. The row store never fills past its depth
  // with QUEUE_DEPTH + 1 rows claimed, because a row stays in the store only
  // while the slot of its bank is taken. A beat that only goes to the hold
  // claims no row, so it is taken whatever the count.
  assign makes_exp_row = (cur_format == FMT_BFP8) && beat_last;
  assign claims_ok     = (claims <= 4'(QUEUE_DEPTH - 1)) || !makes_row;
  assign pop           = cur_valid && lane_valid && claims_ok;
  assign lane_pop      = pop;
  assign wr_stalled    = cur_valid && lane_valid && !claims_ok;

  // A tile that changes between the direct and the encoded path waits for the pipeline to empty
  assign start_tile = tile_valid &&
                      (!cur_valid || (pop && beat_last)) &&
                      ((tile_encode == last_path_encode) || (!cur_valid && pipe_idle));
  assign tile_ready = start_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid        <= 1'b0;
      beat             <= 4'd0;
      last_path_encode <= 1'b0;
    end else begin
      if (start_tile) begin
        cur_valid        <= 1'b1;
        beat             <= 4'd0;
        last_path_encode <= tile_encode;
      end else if (pop) begin
        beat <= beat + 4'd1;
        if (beat_last)
          cur_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_tile) begin
      cur_buf            <= tile_buf;
      cur_format         <= tile_format;
      cur_layout         <= tile_layout;
      cur_base           <= tile_base;
      cur_offset         <= $signed({2'b00, tile_offset});
      cur_offset_wrapped <= $signed({2'b00, tile_offset}) - $signed({1'b0, tile_size});
      cur_rows           <= tile_rows;
      cur_job_last       <= tile_job_last;
    end
  end

  // Row within the tile
  always_comb begin
    if (!cur_encode) begin
      if (cur_layout == LAYOUT_FACE)
        rel = beat;
      else
        rel = {beat[2:0], beat[3]};
    end else if (cur_layout == LAYOUT_FACE) begin
      rel = {1'b0, beat[3:1]};
    end else begin
      rel = {1'b0, beat[2:0]};
    end
  end

  // ----------------------------------------------------------------------
  // Beat hold and pairing
  // ----------------------------------------------------------------------

  logic [127:0] hold [8];
  logic [2:0]   hold_index;

  assign hold_index = (cur_layout == LAYOUT_FACE) ? 3'd0 : beat[2:0];

  always_ff @(posedge clk) begin
    if (pop && cur_encode && !makes_row)
      hold[hold_index] <= lane_data;
  end

  // ----------------------------------------------------------------------
  // Stage 1: row data and wrapped offsets
  // ----------------------------------------------------------------------

  logic               p1_valid;
  logic               p1_encode;
  logic               p1_exp_row;
  logic [1:0]         p1_format;
  logic [255:0]       p1_data;
  logic [2:0]         p1_rel;
  logic [8:0]         p1_sum;
  logic signed [10:0] p1_sum_wrapped;
  logic [8:0]         p1_base;
  logic               p1_commit;
  logic [4:0]         p1_buf;
  logic [4:0]         p1_rows;
  logic               p1_job_last;

  // Exponent row of a BFP8 tile, injected in the cycle after its last pair
  logic               exp_pending;
  logic [8:0]         exp_sum;
  logic signed [10:0] exp_sum_wrapped;
  logic [8:0]         exp_base;
  logic [4:0]         exp_buf;
  logic [4:0]         exp_rows;
  logic               exp_job_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid    <= 1'b0;
      exp_pending <= 1'b0;
    end else begin
      p1_valid    <= (pop && makes_row) || exp_pending;
      exp_pending <= pop && makes_exp_row;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && makes_exp_row) begin
      exp_sum         <= 9'(cur_offset + 11'sd8);
      exp_sum_wrapped <= cur_offset_wrapped + 11'sd8;
      exp_base        <= cur_base;
      exp_buf         <= cur_buf;
      exp_rows        <= cur_rows;
      exp_job_last    <= cur_job_last;
    end
  end

  always_ff @(posedge clk) begin
    if (exp_pending) begin
      p1_encode      <= 1'b1;
      p1_exp_row     <= 1'b1;
      p1_format      <= FMT_BFP8;
      p1_rel         <= 3'd0;
      p1_sum         <= exp_sum;
      p1_sum_wrapped <= exp_sum_wrapped;
      p1_base        <= exp_base;
      p1_commit      <= 1'b1;
      p1_buf         <= exp_buf;
      p1_rows        <= exp_rows;
      p1_job_last    <= exp_job_last;
    end else if (pop && makes_row) begin
      p1_encode      <= cur_encode;
      p1_exp_row     <= 1'b0;
      p1_format      <= cur_format;
      p1_rel         <= rel[2:0];
      p1_sum         <= 9'(cur_offset + $signed({7'd0, rel}));
      p1_sum_wrapped <= cur_offset_wrapped + $signed({7'd0, rel});
      p1_base        <= cur_base;
      p1_commit      <= beat_last && (cur_format != FMT_BFP8);
      p1_buf         <= cur_buf;
      p1_rows        <= cur_rows;
      p1_job_last    <= cur_job_last;
      if (cur_encode)
        p1_data <= {lane_data, hold[hold_index]};
      else
        p1_data <= {128'd0, lane_data};
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2: row address, direct path data
  // ----------------------------------------------------------------------

  logic         a_valid;
  logic         a_encode;
  logic         a_exp_row;
  logic [2:0]   a_rel;
  logic [8:0]   a_row;
  logic [127:0] a_data;
  logic         a_commit;
  logic [4:0]   a_buf;
  logic [4:0]   a_rows;
  logic         a_job_last;
  logic [8:0]   ring_offset;

  assign ring_offset = (p1_sum_wrapped >= 11'sd0) ? p1_sum_wrapped[8:0] : p1_sum;

  always_ff @(posedge clk) begin
    if (!rst_n)
      a_valid <= 1'b0;
    else
      a_valid <= p1_valid;
  end

  always_ff @(posedge clk) begin
    a_encode   <= p1_encode;
    a_exp_row  <= p1_exp_row;
    a_rel      <= p1_rel;
    a_row      <= p1_base + ring_offset;
    a_commit   <= p1_commit;
    a_buf      <= p1_buf;
    a_rows     <= p1_rows;
    a_job_last <= p1_job_last;
    if (p1_valid && !p1_encode)
      a_data <= p1_data[127:0];
  end

  // ----------------------------------------------------------------------
  // Encoded path
  // ----------------------------------------------------------------------

  logic [127:0] encoded_row;
  logic [7:0]   encoded_exponent;

  dmu_encode u_encode (
    .clk          (clk),
    .in_format    (p1_format),
    .in_elements  (p1_data),
    .out_row      (encoded_row),
    .out_exponent (encoded_exponent)
  );

  // Tags ride beside the encoder, one stage behind stage 2
  localparam int TAG_STAGES = ENCODE_STAGES - 1;

  logic       t_valid    [TAG_STAGES];
  logic       t_exp_row  [TAG_STAGES];
  logic [2:0] t_rel      [TAG_STAGES];
  logic [8:0] t_row      [TAG_STAGES];
  logic       t_commit   [TAG_STAGES];
  logic [4:0] t_buf      [TAG_STAGES];
  logic [4:0] t_rows     [TAG_STAGES];
  logic       t_job_last [TAG_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < TAG_STAGES; i++)
        t_valid[i] <= 1'b0;
    end else begin
      t_valid[0] <= a_valid && a_encode;
      for (int i = 1; i < TAG_STAGES; i++)
        t_valid[i] <= t_valid[i-1];
    end
  end

  always_ff @(posedge clk) begin
    t_exp_row[0]  <= a_exp_row;
    t_rel[0]      <= a_rel;
    t_row[0]      <= a_row;
    t_commit[0]   <= a_commit;
    t_buf[0]      <= a_buf;
    t_rows[0]     <= a_rows;
    t_job_last[0] <= a_job_last;
    for (int i = 1; i < TAG_STAGES; i++) begin
      t_exp_row[i]  <= t_exp_row[i-1];
      t_rel[i]      <= t_rel[i-1];
      t_row[i]      <= t_row[i-1];
      t_commit[i]   <= t_commit[i-1];
      t_buf[i]      <= t_buf[i-1];
      t_rows[i]     <= t_rows[i-1];
      t_job_last[i] <= t_job_last[i-1];
    end
  end

  // Shared exponents of the tile's eight groups
  logic [63:0] exponent_row;
  logic        encoded_valid;

  assign encoded_valid = t_valid[TAG_STAGES-1];

  // Each group's byte has its own compare and a constant part-select. A
  // variable base on the left becomes a shift by a negative amount in the
  // netlist that sign-off simulates, and Verilator reads it as zero.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (encoded_valid && !t_exp_row[TAG_STAGES-1] && (t_rel[TAG_STAGES-1] == 3'(g)))
        exponent_row[8*g +: 8] <= encoded_exponent;
    end
  end

  // ----------------------------------------------------------------------
  // Row store, in order for each bank
  // ----------------------------------------------------------------------

  // Rows wait in one store, and each bank takes its own rows in order, so
  // that a row refused on one bank never holds back the rows of the other.
  // A full transpose's reads can hold one bank for several cycles, and pack
  // then catches up with a write on each bank in one cycle. Every row
  // carries a push number, which orders a tile's commit row after the
  // older rows of the other bank.
  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);
  localparam int SEQ_BITS   = INDEX_BITS + 2;
  localparam int ORDER_BITS = SEQ_BITS + INDEX_BITS;

  logic                   queue_push;
  logic [QUEUE_WIDTH-1:0] queue_in;
  logic [127:0]           encoded_data;

  assign encoded_data = t_exp_row[TAG_STAGES-1] ? {64'd0, exponent_row} : encoded_row;

  always_comb begin
    queue_push = 1'b0;
    queue_in   = '0;
    if (encoded_valid) begin
      queue_push = 1'b1;
      queue_in   = {t_row[TAG_STAGES-1], encoded_data, t_commit[TAG_STAGES-1],
                    t_buf[TAG_STAGES-1], t_rows[TAG_STAGES-1], t_job_last[TAG_STAGES-1]};
    end else if (a_valid && !a_encode) begin
      queue_push = 1'b1;
      queue_in   = {a_row, a_data, a_commit, a_buf, a_rows, a_job_last};
    end
  end

  logic [QUEUE_WIDTH-1:0]       store [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]       store_free;
  logic [INDEX_BITS-1:0]        free_index;
  logic [SEQ_BITS-1:0]          push_seq;
  logic                         push_bank;
  logic [1:0]                   order_push;
  logic [1:0]                   order_valid;
  logic [1:0][ORDER_BITS-1:0]   order_head;
  logic [1:0][SEQ_BITS-1:0]     head_seq;
  logic [1:0][INDEX_BITS-1:0]   head_index;
  logic [1:0][QUEUE_WIDTH-1:0]  head_row;
  logic [1:0]                   slot_load;

  assign push_bank = queue_in[QUEUE_WIDTH-9];

  // Lowest free entry
  always_comb begin
    free_index = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (store_free[i])
        free_index = INDEX_BITS'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push)
      store[free_index] <= queue_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_free <= '1;
      push_seq   <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_push && (free_index == INDEX_BITS'(i)))
          store_free[i] <= 1'b0;
        else if ((slot_load[0] && (head_index[0] == INDEX_BITS'(i))) ||
                 (slot_load[1] && (head_index[1] == INDEX_BITS'(i))))
          store_free[i] <= 1'b1;
      end
      if (queue_push)
        push_seq <= push_seq + 1'b1;
    end
  end

  // Each bank's order of entries
  for (genvar b = 0; b < 2; b++) begin : g_order
    logic [QUEUE_WIDTH-1:0] row;

    assign order_push[b] = queue_push && (push_bank == 1'(b));

    dmu_fifo #(
      .WIDTH (ORDER_BITS),
      .DEPTH (QUEUE_DEPTH)
    ) u_order (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (order_push[b]),
      .push_data  ({push_seq, free_index}),
      .pop        (slot_load[b]),
      .head_valid (order_valid[b]),
      .head_data  (order_head[b]),
      .full       (),
      .count      ()
    );

    assign {head_seq[b], head_index[b]} = order_head[b];

    // Read mux over the real entries only
    always_comb begin
      row = store[0];
      for (int i = 1; i < QUEUE_DEPTH; i++) begin
        if (head_index[b] == INDEX_BITS'(i))
          row = store[i];
      end
    end

    assign head_row[b] = row;
  end

  // ----------------------------------------------------------------------
  // Write slots, one row for each bank
  // ----------------------------------------------------------------------

  // The arbiter writes whichever slot finds its bank free. A tile's commit
  // row waits until the older row in the other slot is written, so the
  // commit never runs ahead of the tile's data. An older row of the other
  // bank is always in its slot: a row stays in the store only while its
  // bank's slot is taken.
  logic [1:0]                slot_valid;
  logic [1:0]                slot_remain;
  logic [1:0]                slot_commit;
  logic [1:0][SEQ_BITS-1:0]  slot_seq;
  logic [3:0][SEQ_BITS-1:0]  seq_distance;
  logic [1:0][4:0]           slot_buf;
  logic [1:0][4:0]           slot_rows;
  logic [1:0]                slot_job_last;
  logic                      slot_older;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      slot_remain[b] = slot_valid[b] && !wr_grant[b];
      slot_load[b]   = order_valid[b] && !slot_remain[b];
      wr_valid[b]    = slot_valid[b] &&
                       !(slot_commit[b] && slot_valid[1-b] && (slot_older == !b[0]));
    end
  end

  // Fewer than half the push numbers are ever in flight, so a difference's
  // top bit tells which slot will hold the older row. All four pairs are
  // compared ahead of the grants, which then only select.
  assign seq_distance[0] = slot_seq[0] - slot_seq[1];
  assign seq_distance[1] = head_seq[0] - slot_seq[1];
  assign seq_distance[2] = slot_seq[0] - head_seq[1];
  assign seq_distance[3] = head_seq[0] - head_seq[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      slot_older <= 1'b0;
    end else begin
      slot_valid <= slot_load | slot_remain;
      slot_older <= !seq_distance[slot_load][SEQ_BITS-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (slot_load[b]) begin
        wr_addr[b]       <= head_row[b][QUEUE_WIDTH-1 -: 8];
        wr_data[b]       <= head_row[b][QUEUE_WIDTH-10 -: 128];
        slot_commit[b]   <= head_row[b][11];
        slot_buf[b]      <= head_row[b][10:6];
        slot_rows[b]     <= head_row[b][5:1];
        slot_job_last[b] <= head_row[b][0];
        slot_seq[b]      <= head_seq[b];
      end
    end
  end

  // Rows claimed in the pipeline, the queue and the slots
  assign claim_count = pop ? (4'(makes_row) + 4'(makes_exp_row)) : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      claims <= 4'd0;
    else
      claims <= claims + claim_count - 4'(wr_grant[0]) - 4'(wr_grant[1]);
  end

  assign pipe_idle = !p1_valid && !a_valid && !exp_pending && !t_valid[0] && !t_valid[1] &&
                     !t_valid[2] && !t_valid[3];

  // ----------------------------------------------------------------------
  // Commit after the tile's last row is written
  // ----------------------------------------------------------------------

  // The commit leaves in the cycle of the row's write and is registered at
  // the slice's tracker port
  logic commit_slot;

  assign commit_slot     = !(wr_grant[0] && slot_commit[0]);
  assign commit_valid    = |(wr_grant & slot_commit);
  assign commit_buf      = slot_buf[commit_slot];
  assign commit_rows     = slot_rows[commit_slot];
  assign commit_job_last = slot_job_last[commit_slot];

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_error <= 1'b0;
    else
      last_error <= pop && (lane_last != beat_last);
  end

endmodule
