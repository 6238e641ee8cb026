// ----------------------------------------------------------------------
// dmu_tracker_section.sv  Pointers and free-space check of one slice
// ----------------------------------------------------------------------

module dmu_tracker_section
  import dmu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Commits and releases from the slice
  input  logic          commit_valid,
  input  logic [4:0]    commit_buf,
  input  logic [4:0]    commit_rows,
  input  logic          release_valid,
  input  logic [4:0]    release_buf,
  input  logic [4:0]    release_rows,

  // Pointer updates to the slice
  output logic          wr_valid,
  output logic [4:0]    wr_buf,
  output logic [9:0]    wr_ptr,
  output logic          rd_valid,
  output logic [4:0]    rd_buf,
  output logic [9:0]    rd_ptr,

  // Configuration broadcast, in the cycle after the write
  input  logic          cfg_valid,
  input  logic [4:0]    cfg_buf,
  input  logic [9:0]    cfg_size,

  // Pointer read request
  input  logic          read_start,
  input  logic [4:0]    read_buf,

  // Read-back and error chain
  input  logic          chain_valid_in,
  input  logic [9:0]    chain_wr_in,
  input  logic [9:0]    chain_rd_in,
  input  logic          chain_overflow_in,
  input  logic          chain_underflow_in,
  output logic          chain_valid_out,
  output logic [9:0]    chain_wr_out,
  output logic [9:0]    chain_rd_out,
  output logic          chain_overflow_out,
  output logic          chain_underflow_out
);

  localparam int NB = NUM_BUFFERS;

  // ----------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------

  logic [NB-1:0][9:0] size;
  logic [NB-1:0][9:0] wr;
  logic [NB-1:0][9:0] used;
  logic [NB-1:0]      cfg_hot;

  for (genvar b = 0; b < NB; b++) begin : g_cfg_hot
    assign cfg_hot[b] = cfg_valid && (cfg_buf == 5'(b));
  end

  // ----------------------------------------------------------------------
  // Cycle 1: input registers
  // ----------------------------------------------------------------------

  logic [NB-1:0] c_hot1;
  logic [4:0]    c_buf1;
  logic [4:0]    c_rows1;
  logic [10:0]   c_limit1;
  logic          c_bad1;
  logic [NB-1:0] r_hot1;
  logic          r_event1;
  logic [4:0]    r_buf1;
  logic [4:0]    r_rows1;
  logic          r_bad1;
  logic          same1;
  logic [5:0]    net1;
  logic [5:0]    back1;

  // A pointer read borrows the release select in a cycle without a
  // release, so that it needs no multiplexer of its own over the pointers.
  logic read_pending;
  logic read_waiting;
  logic read_take;

  assign read_waiting = read_start || read_pending;
  assign read_take    = read_waiting && !release_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_waiting && release_valid;
    end
  end

  // The size that stands when the commit reaches cycle 2
  logic       commit_in_range;
  logic       release_in_range;
  logic [9:0] commit_size;

  assign commit_in_range  = (commit_buf < 5'(NB));
  assign release_in_range = (release_buf < 5'(NB));

  always_comb begin
    if (!commit_in_range) begin
      commit_size = 10'd0;
    end else if (cfg_valid && cfg_buf == commit_buf) begin
      commit_size = cfg_size;
    end else begin
      commit_size = size[commit_buf];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_hot1   <= '0;
      c_bad1   <= 1'b0;
      r_hot1   <= '0;
      r_event1 <= 1'b0;
      r_bad1   <= 1'b0;
      same1    <= 1'b0;
    end else begin
      for (int b = 0; b < NB; b++) begin
        c_hot1[b] <= commit_valid && (commit_buf == 5'(b));
        r_hot1[b] <= release_valid ? (release_buf == 5'(b)) : read_take && (read_buf == 5'(b));
      end
      r_event1 <= release_valid;
      c_bad1   <= commit_valid && !commit_in_range;
      r_bad1   <= release_valid && !release_in_range;
      same1    <= commit_valid && release_valid && (commit_buf == release_buf);
    end
  end

  always_ff @(posedge clk) begin
    c_buf1   <= commit_buf;
    c_rows1  <= commit_rows;
    c_limit1 <= {1'b0, commit_size} - {6'd0, commit_rows};
    r_buf1   <= release_buf;
    r_rows1  <= release_valid ? release_rows : 5'd0;
    net1     <= {1'b0, commit_rows} - {1'b0, release_rows};
    back1    <= {1'b0, release_rows} - {1'b0, commit_rows};
  end

  // ----------------------------------------------------------------------
  // Cycle 2: check and update
  // ----------------------------------------------------------------------

  logic [9:0] uc;
  logic [9:0] wc;
  logic [9:0] ur;
  logic [9:0] wrr;

  // One-hot selects of the pointers
  always_comb begin
    uc  = '0;
    wc  = '0;
    ur  = '0;
    wrr = '0;
    for (int b = 0; b < NB; b++) begin
      uc  = uc  | ({10{c_hot1[b]}} & used[b]);
      wc  = wc  | ({10{c_hot1[b]}} & wr[b]);
      ur  = ur  | ({10{r_hot1[b]}} & used[b]);
      wrr = wrr | ({10{r_hot1[b]}} & wr[b]);
    end
  end

  // Events that meet a configuration write of their buffer are dropped
  // without a flag, because that write clears the buffer in this cycle.
  logic commit_drop;
  logic release_drop;
  logic c_live;
  logic r_live;

  assign commit_drop  = cfg_valid && (cfg_buf == c_buf1);
  assign release_drop = cfg_valid && (cfg_buf == r_buf1);
  assign c_live       = (|c_hot1) && !commit_drop;
  assign r_live       = r_event1 && (|r_hot1) && !release_drop;

  logic ok_c;
  logic ok_r;
  logic ok_r_alone;
  logic c_fail;
  logic r_fail;
  logic r_fits;
  logic r_fits_after_commit;

  // Commit fits: used + rows <= size, with the limit size - rows from cycle 1
  assign ok_c   = c_live && ($signed({1'b0, uc}) <= $signed(c_limit1));
  assign c_fail = (c_live && !ok_c) || c_bad1;

  // Release fits: rows <= used, counting this cycle's commit of the same buffer
  assign r_fits              = (ur >= {5'd0, r_rows1});
  assign r_fits_after_commit = back1[5] || (ur >= {5'd0, back1[4:0]});
  assign ok_r                = r_live && ((same1 && ok_c) ? r_fits_after_commit : r_fits);
  assign ok_r_alone          = ok_r && !(same1 && ok_c);
  assign r_fail              = (r_live && !ok_r) || r_bad1;

  // New values
  logic [9:0] wc_new;
  logic [9:0] uc_new;
  logic [9:0] ur_new;
  logic [9:0] wr_after;
  logic [9:0] used_after;

  assign wc_new     = wc + {5'd0, c_rows1};
  assign uc_new     = (same1 && ok_r) ? uc + {{4{net1[5]}}, net1} : uc + {5'd0, c_rows1};
  assign ur_new     = ur - {5'd0, r_rows1};
  assign wr_after   = (same1 && ok_c) ? wc_new : wrr;
  assign used_after = (same1 && ok_c) ? uc_new : ur_new;

  // Pointer and size registers, a gated clock for each group of ten
  logic [9:0] size_load;

  assign size_load = {10{rst_n}} & cfg_size;

  for (genvar b = 0; b < NB; b++) begin : g_buffer
    logic c_sel;
    logic r_sel;
    logic wr_enable;
    logic used_enable;
    logic size_enable;
    logic wr_clk;
    logic used_clk;
    logic size_clk;

    assign c_sel       = c_hot1[b] && ok_c;
    assign r_sel       = r_hot1[b] && ok_r_alone;
    assign wr_enable   = c_sel || cfg_hot[b] || !rst_n;
    assign used_enable = c_sel || (r_hot1[b] && ok_r) || cfg_hot[b] || !rst_n;
    assign size_enable = cfg_hot[b] || !rst_n;

    dmu_clock_gate u_wr_gate (
      .clk         (clk),
      .enable      (wr_enable),
      .test_enable (scan_en),
      .gated_clk   (wr_clk)
    );

    dmu_clock_gate u_used_gate (
      .clk         (clk),
      .enable      (used_enable),
      .test_enable (scan_en),
      .gated_clk   (used_clk)
    );

    dmu_clock_gate u_size_gate (
      .clk         (clk),
      .enable      (size_enable),
      .test_enable (scan_en),
      .gated_clk   (size_clk)
    );

    // A configuration write or reset leaves both selects low, so zero is loaded
    logic [9:0] wr_q;
    logic [9:0] used_q;
    logic [9:0] size_q;

    always_ff @(posedge wr_clk) begin
      wr_q <= {10{c_sel}} & wc_new;
    end

    always_ff @(posedge used_clk) begin
      used_q <= ({10{c_sel}} & uc_new) | ({10{r_sel}} & ur_new);
    end

    always_ff @(posedge size_clk) begin
      size_q <= size_load;
    end

    assign wr[b]   = wr_q;
    assign used[b] = used_q;
    assign size[b] = size_q;
  end

  // ----------------------------------------------------------------------
  // Cycle 3: broadcast registers
  // ----------------------------------------------------------------------

  logic       wr_valid2;
  logic [4:0] wr_buf2;
  logic [9:0] wr_ptr2;
  logic       rd_valid2;
  logic [4:0] rd_buf2;
  logic [9:0] rd_wr2;
  logic [9:0] rd_used2;
  logic [9:0] rd_next;

  assign rd_next = rd_wr2 - rd_used2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid2 <= 1'b0;
      rd_valid2 <= 1'b0;
      wr_valid  <= 1'b0;
      rd_valid  <= 1'b0;
    end else begin
      wr_valid2 <= ok_c;
      rd_valid2 <= ok_r;
      wr_valid  <= wr_valid2;
      rd_valid  <= rd_valid2;
    end
  end

  always_ff @(posedge clk) begin
    wr_buf2  <= c_buf1;
    wr_ptr2  <= wc_new;
    rd_buf2  <= r_buf1;
    rd_wr2   <= wr_after;
    rd_used2 <= used_after;
    wr_buf   <= wr_buf2;
    wr_ptr   <= wr_ptr2;
    rd_buf   <= rd_buf2;
    rd_ptr   <= rd_next;
  end

  // Error pulses
  logic error_overflow;
  logic error_underflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_overflow  <= 1'b0;
      error_underflow <= 1'b0;
    end else begin
      error_overflow  <= c_fail;
      error_underflow <= r_fail;
    end
  end

  assign chain_overflow_out  = error_overflow || chain_overflow_in;
  assign chain_underflow_out = error_underflow || chain_underflow_in;

  // ----------------------------------------------------------------------
  // Pointer read-back
  // ----------------------------------------------------------------------

  // A pointer read comes out of cycle 2 as a release of zero rows would.
  // The sections of a column pass their answers and error pulses along a
  // chain, with at most one answer valid.
  logic read_issue1;
  logic read_issue2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issue1 <= 1'b0;
      read_issue2 <= 1'b0;
    end else begin
      read_issue1 <= read_take;
      read_issue2 <= read_issue1;
    end
  end

  assign chain_valid_out = read_issue2 || chain_valid_in;
  assign chain_wr_out    = ({10{read_issue2}} & rd_wr2) | chain_wr_in;
  assign chain_rd_out    = ({10{read_issue2}} & rd_next) | chain_rd_in;

endmodule
