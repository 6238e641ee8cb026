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
  // Cycle 1: input registers
  // ----------------------------------------------------------------------

  // The slice's ports are captured as they are, because the commit leaves
  // the slice late in its cycle and crosses a channel to reach this section.
  logic       c_valid1;
  logic [4:0] c_buf1;
  logic [4:0] c_rows1;
  logic       r_valid1;
  logic [4:0] r_buf1;
  logic [4:0] r_rows1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid1 <= 1'b0;
      r_valid1 <= 1'b0;
    end else begin
      c_valid1 <= commit_valid;
      r_valid1 <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_buf1  <= commit_buf;
    c_rows1 <= commit_rows;
    r_buf1  <= release_buf;
    r_rows1 <= release_rows;
  end

  // Configuration and pointer reads from the shared part, registered here
  // since that part stands in the centre channel.
  logic       cfg_valid1;
  logic [4:0] cfg_buf1;
  logic [9:0] cfg_size1;
  logic       read_start1;
  logic [4:0] read_buf1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid1  <= 1'b0;
      read_start1 <= 1'b0;
    end else begin
      cfg_valid1  <= cfg_valid;
      read_start1 <= read_start;
    end
  end

  always_ff @(posedge clk) begin
    cfg_buf1  <= cfg_buf;
    cfg_size1 <= cfg_size;
    read_buf1 <= read_buf;
  end

  // A pointer read borrows the release select in a cycle without a
  // release, so that it needs no multiplexer of its own over the pointers.
  logic read_pending;
  logic read_waiting;
  logic read_take;

  assign read_waiting = read_start1 || read_pending;
  assign read_take    = read_waiting && !r_valid1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_waiting && r_valid1;
    end
  end

  // ----------------------------------------------------------------------
  // Cycle 2: check and update
  // ----------------------------------------------------------------------

  // Each buffer keeps its used and free row counts. The counts of the
  // buffers named by the registered commit and release are selected first,
  // and each check is one comparison of a selected count with a 5-bit row
  // count.
  logic [NB-1:0][9:0] wr;
  logic [NB-1:0][9:0] used;
  logic [NB-1:0][9:0] free;

  logic [4:0] r_rows;
  logic [5:0] r_over_c;

  assign r_rows   = {5{r_valid1}} & r_rows1;
  assign r_over_c = {1'b0, r_rows} - {1'b0, c_rows1};

  logic [NB-1:0] c_pick;
  logic [NB-1:0] r_pick;
  logic [NB-1:0] cfg_hot;

  for (genvar b = 0; b < NB; b++) begin : g_pick
    assign c_pick[b]  = (c_buf1 == 5'(b));
    assign r_pick[b]  = r_valid1 ? (r_buf1 == 5'(b)) : read_take && (read_buf1 == 5'(b));
    assign cfg_hot[b] = cfg_valid1 && (cfg_buf1 == 5'(b));
  end

  // One-hot selects of the counts
  logic [9:0] wc;
  logic [9:0] uc;
  logic [9:0] fc;
  logic [9:0] wrr;
  logic [9:0] ur;
  logic [9:0] fr;

  always_comb begin
    wc  = '0;
    uc  = '0;
    fc  = '0;
    wrr = '0;
    ur  = '0;
    fr  = '0;
    for (int b = 0; b < NB; b++) begin
      wc  = wc  | ({10{c_pick[b]}} & wr[b]);
      uc  = uc  | ({10{c_pick[b]}} & used[b]);
      fc  = fc  | ({10{c_pick[b]}} & free[b]);
      wrr = wrr | ({10{r_pick[b]}} & wr[b]);
      ur  = ur  | ({10{r_pick[b]}} & used[b]);
      fr  = fr  | ({10{r_pick[b]}} & free[b]);
    end
  end

  // Commit: rows <= size - used. Release: rows <= used, or, with a commit
  // to the same buffer that passes, rows - commit rows <= used.
  logic c_known;
  logic r_known;
  logic same_buf;
  logic c_fits;
  logic r_fits;
  logic r_fits_after_commit;

  assign c_known             = (c_buf1 < 5'(NB));
  assign r_known             = (r_buf1 < 5'(NB));
  assign same_buf            = (c_buf1 == r_buf1);
  assign c_fits              = (fc >= {5'd0, c_rows1});
  assign r_fits              = (ur >= {5'd0, r_rows});
  assign r_fits_after_commit = r_over_c[5] || (uc >= {5'd0, r_over_c[4:0]});

  // Events that meet a configuration write of their buffer are dropped
  // without a flag, because that write clears the buffer in this cycle.
  logic c_drop;
  logic r_drop;
  logic ok_c;
  logic ok_r;
  logic c_fail;
  logic r_fail;

  assign c_drop = cfg_valid1 && (cfg_buf1 == c_buf1) && c_known;
  assign r_drop = cfg_valid1 && (cfg_buf1 == r_buf1) && r_known;
  assign ok_c   = c_valid1 && c_known && c_fits && !c_drop;
  assign ok_r   = r_valid1 && r_known && !r_drop && (r_fits || (ok_c && same_buf && r_fits_after_commit));
  assign c_fail = c_valid1 && !ok_c && !c_drop;
  assign r_fail = r_valid1 && !ok_r && !r_drop;

  logic [NB-1:0] c_ok;
  logic [NB-1:0] r_ok;

  assign c_ok = {NB{ok_c}} & c_pick;
  assign r_ok = {NB{ok_r}} & r_pick;

  // New counts for a commit, a release, and both on one buffer
  logic [9:0] net;
  logic [9:0] wc_new;
  logic [9:0] uc_new;
  logic [9:0] fc_new;
  logic [9:0] ur_new;
  logic [9:0] fr_new;
  logic [9:0] ub_new;
  logic [9:0] fb_new;

  assign net    = {5'd0, c_rows1} - {5'd0, r_rows};
  assign wc_new = wc + {5'd0, c_rows1};
  assign uc_new = uc + {5'd0, c_rows1};
  assign fc_new = fc - {5'd0, c_rows1};
  assign ur_new = ur - {5'd0, r_rows};
  assign fr_new = fr + {5'd0, r_rows};
  assign ub_new = uc + net;
  assign fb_new = fc - net;

  // Count registers, a gated clock for each group of ten
  logic [9:0] size_load;

  assign size_load = {10{rst_n}} & cfg_size1;

  for (genvar b = 0; b < NB; b++) begin : g_buffer
    logic both_sel;
    logic c_sel;
    logic r_sel;
    logic wr_enable;
    logic count_enable;
    logic wr_clk;
    logic count_clk;

    assign both_sel     = c_ok[b] && r_ok[b];
    assign c_sel        = c_ok[b] && !r_ok[b];
    assign r_sel        = r_ok[b] && !c_ok[b];
    assign wr_enable    = c_ok[b] || cfg_hot[b] || !rst_n;
    assign count_enable = c_ok[b] || r_ok[b] || cfg_hot[b] || !rst_n;

    dmu_clock_gate u_wr_gate (
      .clk         (clk),
      .enable      (wr_enable),
      .test_enable (scan_en),
      .gated_clk   (wr_clk)
    );

    dmu_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    // A configuration write or reset leaves every select low, so the
    // pointer and used count load zero and the free count the new size
    logic [9:0] wr_q;
    logic [9:0] used_q;
    logic [9:0] free_q;

    always_ff @(posedge wr_clk) begin
      wr_q <= {10{c_ok[b]}} & wc_new;
    end

    always_ff @(posedge count_clk) begin
      used_q <= ({10{both_sel}} & ub_new) | ({10{c_sel}} & uc_new) | ({10{r_sel}} & ur_new);
      free_q <= ({10{both_sel}} & fb_new) | ({10{c_sel}} & fc_new) | ({10{r_sel}} & fr_new)
              | ({10{cfg_hot[b]}} & size_load);
    end

    assign wr[b]   = wr_q;
    assign used[b] = used_q;
    assign free[b] = free_q;
  end

  // ----------------------------------------------------------------------
  // Cycle 3: broadcast registers
  // ----------------------------------------------------------------------

  // The read pointer is the write pointer less the used count. A commit
  // moves both alike, so the new read pointer is the old one plus the
  // released rows, and it is summed here in cycle 2 to keep the carry chain
  // off the broadcast and read-back registers. For the same reason a
  // pointer read returns the write pointer from before a commit in its
  // cycle, which is the value one cycle earlier.
  logic [9:0] rd_sum;

  assign rd_sum = wrr - ur + {5'd0, r_rows};

  logic       wr_valid2;
  logic [4:0] wr_buf2;
  logic [9:0] wr_ptr2;
  logic       rd_valid2;
  logic [4:0] rd_buf2;
  logic [9:0] rd_wr2;
  logic [9:0] rd_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid2 <= 1'b0;
      rd_valid2 <= 1'b0;
    end else begin
      wr_valid2 <= ok_c;
      rd_valid2 <= ok_r;
    end
  end

  always_ff @(posedge clk) begin
    wr_buf2  <= c_buf1;
    wr_ptr2  <= wc_new;
    rd_buf2  <= r_buf1;
    rd_wr2   <= wrr;
    rd_next  <= rd_sum;
  end

  // The broadcast registers hold their values inverted, because the kit's
  // flops have only an inverted output: the cycle 2 registers then feed
  // them and they feed the slice, with no inverter on either side.
  logic       wr_valid_n;
  logic [4:0] wr_buf_n;
  logic [9:0] wr_ptr_n;
  logic       rd_valid_n;
  logic [4:0] rd_buf_n;
  logic [9:0] rd_ptr_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid_n <= 1'b1;
      rd_valid_n <= 1'b1;
    end else begin
      wr_valid_n <= !wr_valid2;
      rd_valid_n <= !rd_valid2;
    end
  end

  always_ff @(posedge clk) begin
    wr_buf_n <= ~wr_buf2;
    wr_ptr_n <= ~wr_ptr2;
    rd_buf_n <= ~rd_buf2;
    rd_ptr_n <= ~rd_next;
  end

  assign wr_valid = !wr_valid_n;
  assign wr_buf   = ~wr_buf_n;
  assign wr_ptr   = ~wr_ptr_n;
  assign rd_valid = !rd_valid_n;
  assign rd_buf   = ~rd_buf_n;
  assign rd_ptr   = ~rd_ptr_n;

  // ----------------------------------------------------------------------
  // Read-back and error chain
  // ----------------------------------------------------------------------

  // A pointer read comes out of cycle 2 as a release of zero rows would.
  // The sections of a column pass their answers and error pulses along a
  // chain, with at most one answer valid, and each section registers its
  // stage of the chain.
  logic read_issue2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issue2 <= 1'b0;
    end else begin
      read_issue2 <= read_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid_out     <= 1'b0;
      chain_overflow_out  <= 1'b0;
      chain_underflow_out <= 1'b0;
    end else begin
      chain_valid_out     <= read_issue2 || chain_valid_in;
      chain_overflow_out  <= c_fail || chain_overflow_in;
      chain_underflow_out <= r_fail || chain_underflow_in;
    end
  end

  always_ff @(posedge clk) begin
    chain_wr_out <= ({10{read_issue2}} & rd_wr2) | chain_wr_in;
    chain_rd_out <= ({10{read_issue2}} & rd_next) | chain_rd_in;
  end

endmodule
