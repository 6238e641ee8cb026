// ----------------------------------------------------------------------
// dmu_xpose.sv         Face transpose over staging macros, crossbar port
// ----------------------------------------------------------------------

module dmu_xpose
  import dmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,
  input  logic         bist_active,

  // Decoded beats of transposed tiles
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_full,
  input  logic         slot_take,
  output logic         slot_ok,
  output logic         empty,

  // Transposed beats to the unpacker's FIFO
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_route,
  output logic         claim,
  input  logic         claim_ok,

  // Staging macros
  output logic         stage_ren,
  output logic [5:0]   stage0_raddr,
  output logic [5:0]   stage1_raddr,
  output logic         stage_wen,
  output logic [5:0]   stage0_waddr,
  output logic [5:0]   stage1_waddr,
  output logic [63:0]  stage0_wdata,
  output logic [63:0]  stage1_wdata,
  input  logic [63:0]  stage0_rdata,
  input  logic [63:0]  stage1_rdata,
  input  logic         bist_read,
  output logic [63:0]  stage0_read_reg,
  output logic [63:0]  stage1_read_reg,

  // Crossbar send, fed by the unpacker's FIFO
  input  logic         tx_head_valid,
  input  logic [127:0] tx_head_data,
  output logic         tx_pop,
  output logic         xbar_tx_valid,
  output logic [2:0]   xbar_tx_dest,
  output logic [63:0]  xbar_tx_data,
  input  logic         xbar_tx_credit,

  // Crossbar receive, whole beats to the lane
  input  logic         xbar_rx_valid,
  input  logic [63:0]  xbar_rx_data,
  output logic         xbar_rx_credit,
  output logic         rx_valid,
  output logic [127:0] rx_data,
  input  logic         rx_take,
  output logic         rx_overflow
);

  // ----------------------------------------------------------------------
  // Slots: four tiles in the staging macros
  // ----------------------------------------------------------------------

  logic [2:0] slots_used;
  logic       slot_free;
  logic [1:0] read_slot;
  logic       read_phase;
  logic [2:0] read_column;
  logic       read_quadrant;
  logic       read_issue;
  logic       read_held;

  assign slot_ok = (slots_used < 3'd4);
  assign empty   = (slots_used == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      slots_used <= 3'd0;
    else
      slots_used <= slots_used + 3'(slot_take) - 3'(slot_free);
  end

  // ----------------------------------------------------------------------
  // Gather: four rows of a quadrant, double buffered
  // ----------------------------------------------------------------------

  // Word (q, c) holds rows 4q..4q+3 of column c and lives in macro (q + c) % 2,
  // so that both halves of a column are read from different macros in one cycle.
  logic [15:0] gather [2][4][8];
  logic [3:0]  write_beat;
  logic [1:0]  write_slot;
  logic [3:0]  slot_remote;
  logic [1:0]  gather_group;
  logic [1:0]  gather_row;

  assign gather_group = write_beat[3:2];
  assign gather_row   = write_beat[1:0];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int c = 0; c < 8; c++)
        gather[gather_group[0]][gather_row][c] <= in_data[16*c +: 16];
    end
  end

  // Write sequence: two words a cycle for four cycles after a group completes
  logic       seq_valid;
  logic [1:0] seq_step;
  logic       seq_q;
  logic       seq_quadrant;
  logic [1:0] seq_slot;
  logic [1:0] written [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_beat  <= 4'd0;
      write_slot  <= 2'd0;
      seq_valid   <= 1'b0;
      seq_step    <= 2'd0;
      slot_remote <= 4'd0;
      for (int s = 0; s < 4; s++)
        written[s] <= 2'b00;
    end else begin
      if (in_valid) begin
        write_beat <= write_beat + 4'd1;
        if (write_beat == 4'd0)
          slot_remote[write_slot] <= in_full;
        if (write_beat == 4'd15)
          write_slot <= write_slot + 2'd1;
      end

      if (in_valid && (gather_row == 2'd3)) begin
        seq_valid    <= 1'b1;
        seq_step     <= 2'd0;
        seq_q        <= gather_group[0];
        seq_quadrant <= gather_group[1];
        seq_slot     <= write_slot;
      end else if (seq_valid) begin
        seq_step <= seq_step + 2'd1;
        if (seq_step == 2'd3)
          seq_valid <= 1'b0;
      end

      if (seq_valid && (seq_step == 2'd3) && seq_q)
        written[seq_slot][seq_quadrant] <= 1'b1;
      if (slot_free)
        written[read_slot] <= 2'b00;
    end
  end

  logic [2:0]  even_column;
  logic [2:0]  odd_column;
  logic [63:0] even_word;
  logic [63:0] odd_word;

  assign even_column = {seq_step, 1'b0};
  assign odd_column  = {seq_step, 1'b1};

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      even_word[16*r +: 16] = gather[seq_q][r][even_column];
      odd_word[16*r +: 16]  = gather[seq_q][r][odd_column];
    end
  end

  assign stage_wen    = seq_valid;
  assign stage0_waddr = {seq_slot, seq_quadrant, seq_q, seq_step};
  assign stage1_waddr = {seq_slot, seq_quadrant, seq_q, seq_step};
  assign stage0_wdata = seq_q ? odd_word  : even_word;
  assign stage1_wdata = seq_q ? even_word : odd_word;

  // ----------------------------------------------------------------------
  // Read: one transposed row a cycle
  // ----------------------------------------------------------------------

  // Slices 4-7 hold the off-diagonal quadrants, so B transposed leaves first
  assign read_quadrant = read_phase ^ slice_id[2];
  assign read_issue    = written[read_slot][read_quadrant] && claim_ok && !bist_active;
  assign slot_free     = read_issue && read_phase && (read_column == 3'd7);
  assign claim         = read_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot   <= 2'd0;
      read_phase  <= 1'b0;
      read_column <= 3'd0;
      stage_ren   <= 1'b0;
    end else begin
      stage_ren <= read_issue || read_held;
      if (read_issue) begin
        read_column <= read_column + 3'd1;
        if (read_column == 3'd7) begin
          read_phase <= !read_phase;
          if (read_phase)
            read_slot <= read_slot + 2'd1;
        end
      end
    end
  end

  // A read whose access cycle finds the macros taken by BIST keeps its
  // address and goes to the macros once BIST lets them go, so that no beat
  // carries a word that BIST wrote.
  assign read_held = stage_ren && bist_active;

  always_ff @(posedge clk) begin
    if (!read_held) begin
      stage0_raddr <= {read_slot, read_quadrant, read_column[0], read_column[2:1]};
      stage1_raddr <= {read_slot, read_quadrant, !read_column[0], read_column[2:1]};
    end
  end

  // Read registers, also the BIST comparison point
  logic       read_done;
  logic       read_odd;
  logic       read_remote;
  logic       issue_odd;
  logic       issue_remote;
  logic       access_odd;
  logic       access_remote;
  logic       out_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done   <= 1'b0;
      out_pending <= 1'b0;
    end else begin
      read_done   <= stage_ren || bist_read;
      out_pending <= stage_ren && !bist_active;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_held) begin
      issue_odd    <= read_column[0];
      issue_remote <= slot_remote[read_slot];
    end
    access_odd    <= issue_odd;
    access_remote <= issue_remote;
    read_odd      <= access_odd;
    read_remote   <= access_remote;
    if (read_done) begin
      stage0_read_reg <= stage0_rdata;
      stage1_read_reg <= stage1_rdata;
    end
  end

  logic out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_ready <= 1'b0;
    else
      out_ready <= out_pending;
  end

  assign out_valid = out_ready;
  assign out_route = read_remote;
  assign out_data  = read_odd ? {stage0_read_reg, stage1_read_reg} : {stage1_read_reg, stage0_read_reg};

  // ----------------------------------------------------------------------
  // Crossbar send: low half, then high half
  // ----------------------------------------------------------------------

  logic       tx_half;
  logic [4:0] tx_credits;
  logic       tx_credit_in;
  logic       tx_send;

  assign tx_send = tx_head_valid && ((tx_credits != 5'd0) || tx_credit_in);
  assign tx_pop  = tx_send && tx_half;

  // Faces 1 and 2 swap, the others send to themselves
  always_ff @(posedge clk) begin
    if (slice_id[1:0] == 2'd1 || slice_id[1:0] == 2'd2)
      xbar_tx_dest <= slice_id ^ 3'd3;
    else
      xbar_tx_dest <= slice_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_half       <= 1'b0;
      tx_credits    <= 5'(XBAR_CREDITS);
      tx_credit_in  <= 1'b0;
      xbar_tx_valid <= 1'b0;
    end else begin
      tx_credit_in  <= xbar_tx_credit;
      tx_credits    <= tx_credits + 5'(tx_credit_in) - 5'(tx_send);
      xbar_tx_valid <= tx_send;
      if (tx_send)
        tx_half <= !tx_half;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_send)
      xbar_tx_data <= tx_half ? tx_head_data[127:64] : tx_head_data[63:0];
  end

  // ----------------------------------------------------------------------
  // Crossbar receive
  // ----------------------------------------------------------------------

  logic        rx_in_valid;
  logic [63:0] rx_in_data;
  logic        rx_head_valid;
  logic [63:0] rx_head;
  logic        rx_full;
  logic        rx_pop;
  logic        low_valid;
  logic [63:0] low_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rx_in_valid <= 1'b0;
    else
      rx_in_valid <= xbar_rx_valid;
  end

  always_ff @(posedge clk) begin
    rx_in_data <= xbar_rx_data;
  end

  dmu_fifo #(
    .WIDTH (64),
    .DEPTH (XBAR_CREDITS)
  ) u_rx_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (rx_in_valid),
    .push_data  (rx_in_data),
    .pop        (rx_pop),
    .head_valid (rx_head_valid),
    .head_data  (rx_head),
    .full       (rx_full),
    .count      ()
  );

  assign rx_valid = low_valid && rx_head_valid;
  assign rx_data  = {rx_head, low_data};
  assign rx_pop   = rx_head_valid && (!low_valid || rx_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid      <= 1'b0;
      xbar_rx_credit <= 1'b0;
      rx_overflow    <= 1'b0;
    end else begin
      xbar_rx_credit <= rx_pop;
      rx_overflow    <= rx_in_valid && rx_full && !rx_pop;
      if (rx_pop)
        low_valid <= !low_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_pop && !low_valid)
      low_data <= rx_head;
  end

endmodule
