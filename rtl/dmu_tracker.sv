// ----------------------------------------------------------------------
// dmu_tracker.sv       Credit and pointer tracker
// ----------------------------------------------------------------------

module dmu_tracker
  import dmu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Commits and releases from the slices
  input  logic [NUM_SLICES-1:0]        commit_valid,
  input  logic [NUM_SLICES-1:0][4:0]   commit_buf,
  input  logic [NUM_SLICES-1:0][4:0]   commit_rows,
  input  logic [NUM_SLICES-1:0]        release_valid,
  input  logic [NUM_SLICES-1:0][4:0]   release_buf,
  input  logic [NUM_SLICES-1:0][4:0]   release_rows,

  // Pointer updates to the slices
  output logic [NUM_SLICES-1:0]        wr_valid,
  output logic [NUM_SLICES-1:0][4:0]   wr_buf,
  output logic [NUM_SLICES-1:0][9:0]   wr_ptr,
  output logic [NUM_SLICES-1:0]        rd_valid,
  output logic [NUM_SLICES-1:0][4:0]   rd_buf,
  output logic [NUM_SLICES-1:0][9:0]   rd_ptr,

  // Buffer configuration write and its broadcast
  input  logic                         cfg_write,
  input  logic [4:0]                   cfg_write_buf,
  input  logic [8:0]                   cfg_write_base,
  input  logic [9:0]                   cfg_write_size,
  output logic                         cfg_valid,
  output logic [4:0]                   cfg_buf,
  output logic [8:0]                   cfg_base,
  output logic [9:0]                   cfg_size,

  // Register reads
  input  logic                         read_req,
  input  logic                         read_ptr_reg,
  input  logic [4:0]                   read_buf,
  input  logic [2:0]                   read_slice,
  output logic                         read_valid,
  output logic [31:0]                  read_data,

  // Error pulses
  output logic                         error_overflow,
  output logic                         error_underflow
);

  localparam int NB = NUM_BUFFERS;
  localparam int NS = NUM_SLICES;

  // ----------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------

  logic [NB-1:0][8:0]          base;
  logic [NB-1:0][9:0]          size;
  logic [NB-1:0][9:0]          size_next;
  logic [NB-1:0][NS-1:0][9:0]  wr;
  logic [NB-1:0][NS-1:0][9:0]  used;

  // ----------------------------------------------------------------------
  // Cycle 1: input registers
  // ----------------------------------------------------------------------

  logic                        cfg1_valid;
  logic [NB-1:0]               cfg1_hot;
  logic [4:0]                  cfg1_buf;
  logic [8:0]                  cfg1_base;
  logic [9:0]                  cfg1_size;

  logic [NS-1:0][NB-1:0]       c_hot1;
  logic [NS-1:0][4:0]          c_buf1;
  logic [NS-1:0][4:0]          c_rows1;
  logic [NS-1:0][10:0]         c_limit1;
  logic [NS-1:0]               c_bad1;
  logic [NS-1:0][NB-1:0]       r_hot1;
  logic [NS-1:0]               r_event1;
  logic [NS-1:0][4:0]          r_buf1;
  logic [NS-1:0][4:0]          r_rows1;
  logic [NS-1:0]               r_bad1;
  logic [NS-1:0]               same1;
  logic [NS-1:0][5:0]          net1;
  logic [NS-1:0][5:0]          back1;

  // The size that stands when an event reaches cycle 2
  for (genvar b = 0; b < NB; b++) begin : g_size_next
    assign size_next[b] = (cfg1_valid && cfg1_buf == 5'(b)) ? cfg1_size : size[b];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg1_valid <= 1'b0;
      cfg1_hot   <= '0;
    end else begin
      cfg1_valid <= cfg_write;
      for (int b = 0; b < NB; b++) begin
        cfg1_hot[b] <= cfg_write && (cfg_write_buf == 5'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg1_buf  <= cfg_write_buf;
    cfg1_base <= cfg_write_base;
    cfg1_size <= cfg_write_size;
  end

  // A pointer read borrows a slice's release select in a cycle without a
  // release, so that it needs no multiplexer of its own over every pointer.
  logic          ptr_pending;
  logic [NB-1:0] ptr_buf_hot;
  logic [NS-1:0] ptr_slice_hot;
  logic [NS-1:0] ptr_take;

  for (genvar s = 0; s < NS; s++) begin : g_ptr_take
    assign ptr_take[s] = ptr_pending && ptr_slice_hot[s] && !release_valid[s];
  end

  // Events meeting a configuration write of their buffer are dropped here,
  // because that write clears the buffer in the same cycle 2.
  for (genvar s = 0; s < NS; s++) begin : g_input
    logic       commit_in_range;
    logic       release_in_range;
    logic [9:0] commit_size;

    assign commit_in_range  = (commit_buf[s] < 5'(NB));
    assign release_in_range = (release_buf[s] < 5'(NB));
    assign commit_size      = commit_in_range ? size_next[commit_buf[s]] : 10'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        c_hot1[s] <= '0;
        c_bad1[s] <= 1'b0;
        r_hot1[s]   <= '0;
        r_event1[s] <= 1'b0;
        r_bad1[s]   <= 1'b0;
        same1[s]  <= 1'b0;
      end else begin
        for (int b = 0; b < NB; b++) begin
          c_hot1[s][b] <= commit_valid[s] && (commit_buf[s] == 5'(b))
                          && !(cfg_write && cfg_write_buf == 5'(b));
          r_hot1[s][b] <= release_valid[s] ? (release_buf[s] == 5'(b)) && !(cfg_write && cfg_write_buf == 5'(b))
                                           : ptr_take[s] && ptr_buf_hot[b];
        end
        r_event1[s] <= release_valid[s];
        c_bad1[s] <= commit_valid[s] && !commit_in_range;
        r_bad1[s] <= release_valid[s] && !release_in_range;
        same1[s]  <= commit_valid[s] && release_valid[s] && (commit_buf[s] == release_buf[s]);
      end
    end

    always_ff @(posedge clk) begin
      c_buf1[s]   <= commit_buf[s];
      c_rows1[s]  <= commit_rows[s];
      c_limit1[s] <= {1'b0, commit_size} - {6'd0, commit_rows[s]};
      r_buf1[s]   <= release_buf[s];
      r_rows1[s]  <= release_valid[s] ? release_rows[s] : 5'd0;
      net1[s]     <= {1'b0, commit_rows[s]} - {1'b0, release_rows[s]};
      back1[s]    <= {1'b0, release_rows[s]} - {1'b0, commit_rows[s]};
    end
  end

  // ----------------------------------------------------------------------
  // Cycle 2: check and update, one datapath a slice
  // ----------------------------------------------------------------------

  logic [NS-1:0]       ok_c;
  logic [NS-1:0]       ok_r;
  logic [NS-1:0]       ok_r_alone;
  logic [NS-1:0]       c_fail;
  logic [NS-1:0]       r_fail;
  logic [NS-1:0][9:0]  wc_new;
  logic [NS-1:0][9:0]  uc_new;
  logic [NS-1:0][9:0]  ur_new;
  logic [NS-1:0][9:0]  wr_after;
  logic [NS-1:0][9:0]  used_after;

  for (genvar s = 0; s < NS; s++) begin : g_check
    logic [9:0] uc;
    logic [9:0] wc;
    logic [9:0] ur;
    logic [9:0] wrr;
    logic       c_any;
    logic       r_any;
    logic       r_fits;
    logic       r_fits_after_commit;

    // One-hot selects of this slice's pointers
    always_comb begin
      uc  = '0;
      wc  = '0;
      ur  = '0;
      wrr = '0;
      for (int b = 0; b < NB; b++) begin
        uc  = uc  | ({10{c_hot1[s][b]}} & used[b][s]);
        wc  = wc  | ({10{c_hot1[s][b]}} & wr[b][s]);
        ur  = ur  | ({10{r_hot1[s][b]}} & used[b][s]);
        wrr = wrr | ({10{r_hot1[s][b]}} & wr[b][s]);
      end
    end

    assign c_any     = |c_hot1[s];
    assign r_any     = r_event1[s] && (|r_hot1[s]);
    assign c_fail[s] = (c_any && !ok_c[s]) || c_bad1[s];
    assign r_fail[s] = (r_any && !ok_r[s]) || r_bad1[s];

    // Commit fits: used + rows <= size, with the limit size - rows from cycle 1
    assign ok_c[s] = c_any && ($signed({1'b0, uc}) <= $signed(c_limit1[s]));

    // Release fits: rows <= used, counting this cycle's commit of the same buffer
    assign r_fits              = (ur >= {5'd0, r_rows1[s]});
    assign r_fits_after_commit = back1[s][5] || (ur >= {5'd0, back1[s][4:0]});
    assign ok_r[s]             = r_any && ((same1[s] && ok_c[s]) ? r_fits_after_commit : r_fits);
    assign ok_r_alone[s]       = ok_r[s] && !(same1[s] && ok_c[s]);

    // New values
    assign wc_new[s]     = wc + {5'd0, c_rows1[s]};
    assign uc_new[s]     = (same1[s] && ok_r[s]) ? uc + {{4{net1[s][5]}}, net1[s]} : uc + {5'd0, c_rows1[s]};
    assign ur_new[s]     = ur - {5'd0, r_rows1[s]};
    assign wr_after[s]   = (same1[s] && ok_c[s]) ? wc_new[s] : wrr;
    assign used_after[s] = (same1[s] && ok_c[s]) ? uc_new[s] : ur_new[s];
  end

  // Pointer registers, a gated clock for each group of ten
  for (genvar b = 0; b < NB; b++) begin : g_buffer
    for (genvar s = 0; s < NS; s++) begin : g_slice
      logic c_sel;
      logic r_sel;
      logic wr_enable;
      logic used_enable;
      logic wr_clk;
      logic used_clk;

      assign c_sel       = c_hot1[s][b] && ok_c[s];
      assign r_sel       = r_hot1[s][b] && ok_r_alone[s];
      assign wr_enable   = c_sel || cfg1_hot[b] || !rst_n;
      assign used_enable = c_sel || (r_hot1[s][b] && ok_r[s]) || cfg1_hot[b] || !rst_n;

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

      // A configuration write or reset leaves both selects low, so zero is loaded
      logic [9:0] wr_q;
      logic [9:0] used_q;

      always_ff @(posedge wr_clk) begin
        wr_q <= {10{c_sel}} & wc_new[s];
      end

      always_ff @(posedge used_clk) begin
        used_q <= ({10{c_sel}} & uc_new[s]) | ({10{r_sel}} & ur_new[s]);
      end

      assign wr[b][s]   = wr_q;
      assign used[b][s] = used_q;
    end
  end

  // Base and size
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
      size <= '0;
    end else begin
      for (int b = 0; b < NB; b++) begin
        if (cfg1_hot[b]) begin
          base[b] <= cfg1_base;
          size[b] <= cfg1_size;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Cycle 3: broadcast registers
  // ----------------------------------------------------------------------

  logic [NS-1:0]       wr_valid2;
  logic [NS-1:0][4:0]  wr_buf2;
  logic [NS-1:0][9:0]  wr_ptr2;
  logic [NS-1:0]       rd_valid2;
  logic [NS-1:0][4:0]  rd_buf2;
  logic [NS-1:0][9:0]  rd_wr2;
  logic [NS-1:0][9:0]  rd_used2;
  logic                cfg2_valid;
  logic [4:0]          cfg2_buf;
  logic [8:0]          cfg2_base;
  logic [9:0]          cfg2_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid2  <= '0;
      rd_valid2  <= '0;
      wr_valid   <= '0;
      rd_valid   <= '0;
      cfg2_valid <= 1'b0;
      cfg_valid  <= 1'b0;
    end else begin
      wr_valid2  <= ok_c;
      rd_valid2  <= ok_r;
      wr_valid   <= wr_valid2;
      rd_valid   <= rd_valid2;
      cfg2_valid <= cfg1_valid;
      cfg_valid  <= cfg2_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_buf2   <= c_buf1;
    wr_ptr2   <= wc_new;
    rd_buf2   <= r_buf1;
    rd_wr2    <= wr_after;
    rd_used2  <= used_after;
    cfg2_buf  <= cfg1_buf;
    cfg2_base <= cfg1_base;
    cfg2_size <= cfg1_size;
    wr_buf    <= wr_buf2;
    wr_ptr    <= wr_ptr2;
    rd_buf    <= rd_buf2;
    cfg_buf   <= cfg2_buf;
    cfg_base  <= cfg2_base;
    cfg_size  <= cfg2_size;
    for (int s = 0; s < NS; s++) begin
      rd_ptr[s] <= rd_wr2[s] - rd_used2[s];
    end
  end

  // Error pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_overflow  <= 1'b0;
      error_underflow <= 1'b0;
    end else begin
      error_overflow  <= |c_fail;
      error_underflow <= |r_fail;
    end
  end

  // ----------------------------------------------------------------------
  // Register reads
  // ----------------------------------------------------------------------

  // Pointer reads come out of cycle 2 as a release of zero rows would, and
  // are picked up in cycle 3.
  logic       ptr_issue1;
  logic       ptr_issue2;
  logic [2:0] ptr_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptr_pending <= 1'b0;
      ptr_issue1  <= 1'b0;
      ptr_issue2  <= 1'b0;
    end else begin
      if (read_req && read_ptr_reg) begin
        ptr_pending <= 1'b1;
      end else if (|ptr_take) begin
        ptr_pending <= 1'b0;
      end
      ptr_issue1 <= |ptr_take;
      ptr_issue2 <= ptr_issue1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_req) begin
      ptr_slice <= read_slice;
      for (int b = 0; b < NB; b++) begin
        ptr_buf_hot[b] <= (read_buf == 5'(b));
      end
      for (int s = 0; s < NS; s++) begin
        ptr_slice_hot[s] <= (read_slice == 3'(s));
      end
    end
  end

  // Configuration reads
  logic       cfg_read1;
  logic       cfg_read2;
  logic [8:0] base_pick;
  logic [9:0] size_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_read1 <= 1'b0;
      cfg_read2 <= 1'b0;
    end else begin
      cfg_read1 <= read_req && !read_ptr_reg;
      cfg_read2 <= cfg_read1;
    end
  end

  always_ff @(posedge clk) begin
    logic [8:0] base_or;
    logic [9:0] size_or;
    base_or = '0;
    size_or = '0;
    for (int b = 0; b < NB; b++) begin
      base_or = base_or | ({9{ptr_buf_hot[b]}} & base[b]);
      size_or = size_or | ({10{ptr_buf_hot[b]}} & size[b]);
    end
    base_pick <= base_or;
    size_pick <= size_or;
  end

  // Read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= ptr_issue2 || cfg_read2;
    end
  end

  always_ff @(posedge clk) begin
    if (ptr_issue2) begin
      read_data <= {6'd0, rd_wr2[ptr_slice] - rd_used2[ptr_slice], 6'd0, rd_wr2[ptr_slice]};
    end else begin
      read_data <= {6'd0, size_pick, 7'd0, base_pick};
    end
  end

endmodule
