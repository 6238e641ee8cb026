// ----------------------------------------------------------------------
// dmu_bank_arb.sv      Bank port arbitration and read data register
// ----------------------------------------------------------------------

module dmu_bank_arb (
  input  logic                  clk,
  input  logic                  rst_n,

  // BIST owns the banks while active
  input  logic                  bist_active,
  input  logic                  bist_read,
  input  logic                  bist_bank,

  // Unpack read, never refused at the bank; it yields through read_gap
  input  logic                  unpack_valid,
  input  logic [8:0]            unpack_row,
  output logic                  read_gap,

  // Drain read
  input  logic                  drain_valid,
  input  logic [8:0]            drain_row,
  output logic                  drain_grant,

  // Fill writes, one waiting row for each bank
  input  logic [1:0]            fill_valid,
  input  logic                  fill_urgent,
  input  logic [1:0][7:0]       fill_addr,
  input  logic [1:0][127:0]     fill_data,
  output logic [1:0]            fill_grant,

  // Pack writes, one waiting row for each bank
  input  logic [1:0]            pack_valid,
  input  logic                  pack_stalled,
  input  logic [1:0][7:0]       pack_addr,
  input  logic [1:0][127:0]     pack_data,
  output logic [1:0]            pack_grant,

  // Banks
  output logic [1:0]            bank_ce,
  output logic [1:0]            bank_we,
  output logic [7:0]            bank0_addr,
  output logic [7:0]            bank1_addr,
  output logic [127:0]          bank0_wdata,
  output logic [127:0]          bank1_wdata,
  input  logic [127:0]          bank0_rdata,
  input  logic [127:0]          bank1_rdata,

  // Read data register
  output logic [127:0]          read_data
);

  // ----------------------------------------------------------------------
  // Fill slot sharing
  // ----------------------------------------------------------------------

  // An urgent fill row takes a slot from the pack write or from the unpack
  // read, in turn. The pack write yields at the bank. The read yields through
  // a gap in the unpacker's issue, which reaches the bank three cycles after
  // the request, because the read pipeline has no stall once it has issued.
  logic       read_valid;
  logic [8:0] read_row;
  logic [1:0] read_hit;
  logic [1:0] bank_free;
  logic       read_turn;
  logic       gap_pending;
  logic [1:0] gap_delay;
  logic       gap_here;
  logic       fill_first;
  logic       fill_blocked;
  logic       gap_bank;
  logic       read_helps;
  logic       read_last_bank;
  logic       read_alternates;
  logic       fill_gap;
  logic       pack_gap;
  logic       gap_request;
  logic       pack_yields;
  logic [2:0] fill_wait;
  logic       fill_overdue;
  logic [1:0] fill_holds;

  // At the gap a read that alternates banks (face layout) would be on the
  // other bank, and one that stays (row-major layout) on the same. A gap is
  // asked for only where it frees a bank that a fill row waits for, and out
  // of turn when the read alone stands in front of the fill. A fill row on
  // the other bank takes the pack write's slot instead.
  //
  // Pack asks for a gap only when its row store is full and no fill row
  // waits. Its store holds any fixed phase of the two streams, so this
  // happens only after the read shifts its bank phase, as a row-major read
  // does when its next tile starts on the bank of its last run.
  assign gap_bank      = read_alternates ? !unpack_row[0] : unpack_row[0];
  assign read_helps    = unpack_valid && fill_valid[gap_bank];
  assign fill_blocked  = unpack_valid && ((fill_valid & ~read_hit) == 2'b00);
  assign gap_here      = gap_delay[1];
  assign fill_first    = fill_urgent && (gap_here || !(read_helps && read_turn));
  assign fill_gap      = fill_urgent && read_helps && (read_turn || fill_blocked);
  assign pack_gap      = pack_stalled && !fill_urgent && (fill_valid == 2'b00) && pack_valid[gap_bank];
  assign gap_request   = !gap_pending && unpack_valid && (fill_gap || pack_gap);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last_bank  <= 1'b0;
      read_alternates <= 1'b0;
    end else if (unpack_valid) begin
      read_last_bank  <= unpack_row[0];
      read_alternates <= (unpack_row[0] != read_last_bank);
    end
  end

  // Beside a read that stays on the other bank, a pack write is a row-major
  // run that leaves its bank idle when it moves on. An urgent fill row that
  // is the fill's only waiting row waits for that slot instead of taking one
  // from the run, for at most FILL_PATIENCE cycles. A second waiting row
  // ends the wait, because the fill FIFO holds only four rows and the link
  // must keep its rate.
  localparam int FILL_PATIENCE = 6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_wait    <= 3'd0;
      fill_overdue <= 1'b0;
    end else begin
      if (!fill_urgent || (|fill_grant))
        fill_wait <= 3'd0;
      else if (!fill_overdue)
        fill_wait <= fill_wait + 3'd1;
      fill_overdue <= fill_urgent && !(|fill_grant) && (fill_wait >= 3'(FILL_PATIENCE - 1));
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++)
      fill_holds[b] = read_hit[1-b] && !read_alternates && pack_valid[b] && !fill_valid[1-b] &&
                      !fill_overdue && !gap_here;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_turn   <= 1'b0;
      gap_pending <= 1'b0;
      read_gap    <= 1'b0;
      gap_delay   <= 2'b00;
    end else begin
      read_gap  <= gap_request;
      gap_delay <= {gap_delay[0], read_gap};
      if (gap_request)
        gap_pending <= 1'b1;
      else if (gap_here)
        gap_pending <= 1'b0;
      if (gap_here && (|fill_grant))
        read_turn <= 1'b0;
      else if (pack_yields)
        read_turn <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Grants
  // ----------------------------------------------------------------------

  // One read a cycle: unpack, then drain
  assign read_valid  = !bist_active && (unpack_valid || drain_valid);
  assign read_row    = unpack_valid ? unpack_row : drain_row;
  assign drain_grant = !bist_active && drain_valid && !unpack_valid;

  // Each bank: the read, then the pack write unless an urgent fill goes first
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_hit[b]   = read_valid && (read_row[0] == b[0]);
      bank_free[b]  = !bist_active && !read_hit[b];
      fill_grant[b] = bank_free[b] && fill_valid[b] && ((fill_first && !fill_holds[b]) || !pack_valid[b]);
      pack_grant[b] = bank_free[b] && pack_valid[b] && !fill_grant[b];
    end
  end

  assign pack_yields = |(fill_grant & pack_valid);

  assign bank_ce = read_hit | fill_grant | pack_grant;
  assign bank_we = fill_grant | pack_grant;

  assign bank0_addr  = read_hit[0] ? read_row[8:1] : (fill_grant[0] ? fill_addr[0] : pack_addr[0]);
  assign bank1_addr  = read_hit[1] ? read_row[8:1] : (fill_grant[1] ? fill_addr[1] : pack_addr[1]);
  assign bank0_wdata = fill_grant[0] ? fill_data[0] : pack_data[0];
  assign bank1_wdata = fill_grant[1] ? fill_data[1] : pack_data[1];

  // ----------------------------------------------------------------------
  // Read data register
  // ----------------------------------------------------------------------

  // Bank select and capture enable follow the access
  logic read_pending;
  logic read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_bank    <= 1'b0;
    end else if (bist_active) begin
      read_pending <= bist_read;
      read_bank    <= bist_bank;
    end else begin
      read_pending <= read_valid;
      read_bank    <= read_row[0];
    end
  end

  // Read data passes only the bank select before this register
  always_ff @(posedge clk) begin
    if (read_pending)
      read_data <= read_bank ? bank1_rdata : bank0_rdata;
  end

endmodule
