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
  // Configuration writes
  // ----------------------------------------------------------------------

  // The cycle 1 register is also the sections' configuration broadcast,
  // from which they clear their pointers and load their size copies.
  logic       cfg1_valid;
  logic [4:0] cfg1_buf;
  logic [8:0] cfg1_base;
  logic [9:0] cfg1_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg1_valid <= 1'b0;
    end else begin
      cfg1_valid <= cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    cfg1_buf  <= cfg_write_buf;
    cfg1_base <= cfg_write_base;
    cfg1_size <= cfg_write_size;
  end

  // Base and size for read-back
  logic [NB-1:0][8:0] base;
  logic [NB-1:0][9:0] size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
      size <= '0;
    end else begin
      for (int b = 0; b < NB; b++) begin
        if (cfg1_valid && cfg1_buf == 5'(b)) begin
          base[b] <= cfg1_base;
          size[b] <= cfg1_size;
        end
      end
    end
  end

  // Broadcast to the slices in cycle 4, with the pointer updates. The
  // sections register the write before they clear their pointers in cycle
  // 3, and the broadcast keeps one cycle behind, so that no pointer update
  // from before the clear reaches a slice after the new configuration.
  logic       cfg2_valid;
  logic [4:0] cfg2_buf;
  logic [8:0] cfg2_base;
  logic [9:0] cfg2_size;
  logic       cfg3_valid;
  logic [4:0] cfg3_buf;
  logic [8:0] cfg3_base;
  logic [9:0] cfg3_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg2_valid <= 1'b0;
      cfg3_valid <= 1'b0;
    end else begin
      cfg2_valid <= cfg1_valid;
      cfg3_valid <= cfg2_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg2_buf  <= cfg1_buf;
    cfg2_base <= cfg1_base;
    cfg2_size <= cfg1_size;
    cfg3_buf  <= cfg2_buf;
    cfg3_base <= cfg2_base;
    cfg3_size <= cfg2_size;
  end

  // The broadcast register holds its value inverted, because the kit's
  // flops have only an inverted output and the slices' inputs then need
  // no inverter.
  logic       cfg_valid_n;
  logic [4:0] cfg_buf_n;
  logic [8:0] cfg_base_n;
  logic [9:0] cfg_size_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_n <= 1'b1;
    end else begin
      cfg_valid_n <= !cfg3_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_buf_n  <= ~cfg3_buf;
    cfg_base_n <= ~cfg3_base;
    cfg_size_n <= ~cfg3_size;
  end

  assign cfg_valid = !cfg_valid_n;
  assign cfg_buf   = ~cfg_buf_n;
  assign cfg_base  = ~cfg_base_n;
  assign cfg_size  = ~cfg_size_n;

  // ----------------------------------------------------------------------
  // Pointer read requests
  // ----------------------------------------------------------------------

  logic [NS-1:0] read_start;
  logic [4:0]    read_buf_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_start <= '0;
    end else begin
      for (int s = 0; s < NS; s++) begin
        read_start[s] <= read_req && read_ptr_reg && (read_slice == 3'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_req) begin
      read_buf_q <= read_buf;
    end
  end

  // ----------------------------------------------------------------------
  // Sections, one beside each slice
  // ----------------------------------------------------------------------

  // The read-back and error chain of each column runs from the north
  // slice's section to the south slice's section and on to this shared
  // part, with a register in each section.
  logic [NS-1:0]      chain_valid;
  logic [NS-1:0][9:0] chain_wr;
  logic [NS-1:0][9:0] chain_rd;
  logic [NS-1:0]      chain_overflow;
  logic [NS-1:0]      chain_underflow;

  dmu_tracker_section u_section_0 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .commit_valid        (commit_valid[0]),
    .commit_buf          (commit_buf[0]),
    .commit_rows         (commit_rows[0]),
    .release_valid       (release_valid[0]),
    .release_buf         (release_buf[0]),
    .release_rows        (release_rows[0]),
    .wr_valid            (wr_valid[0]),
    .wr_buf              (wr_buf[0]),
    .wr_ptr              (wr_ptr[0]),
    .rd_valid            (rd_valid[0]),
    .rd_buf              (rd_buf[0]),
    .rd_ptr              (rd_ptr[0]),
    .cfg_valid           (cfg1_valid),
    .cfg_buf             (cfg1_buf),
    .cfg_size            (cfg1_size),
    .read_start          (read_start[0]),
    .read_buf            (read_buf_q),
    .chain_valid_in      (1'b0),
    .chain_wr_in         (10'd0),
    .chain_rd_in         (10'd0),
    .chain_overflow_in   (1'b0),
    .chain_underflow_in  (1'b0),
    .chain_valid_out     (chain_valid[0]),
    .chain_wr_out        (chain_wr[0]),
    .chain_rd_out        (chain_rd[0]),
    .chain_overflow_out  (chain_overflow[0]),
    .chain_underflow_out (chain_underflow[0])
  );

  dmu_tracker_section u_section_1 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .commit_valid        (commit_valid[1]),
    .commit_buf          (commit_buf[1]),
    .commit_rows         (commit_rows[1]),
    .release_valid       (release_valid[1]),
    .release_buf         (release_buf[1]),
    .release_rows        (release_rows[1]),
    .wr_valid            (wr_valid[1]),
    .wr_buf              (wr_buf[1]),
    .wr_ptr              (wr_ptr[1]),
    .rd_valid            (rd_valid[1]),
    .rd_buf              (rd_buf[1]),
    .rd_ptr              (rd_ptr[1]),
    .cfg_valid           (cfg1_valid),
    .cfg_buf             (cfg1_buf),
    .cfg_size            (cfg1_size),
    .read_start          (read_start[1]),
    .read_buf            (read_buf_q),
    .chain_valid_in      (1'b0),
    .chain_wr_in         (10'd0),
    .chain_rd_in         (10'd0),
    .chain_overflow_in   (1'b0),
    .chain_underflow_in  (1'b0),
    .chain_valid_out     (chain_valid[1]),
    .chain_wr_out        (chain_wr[1]),
    .chain_rd_out        (chain_rd[1]),
    .chain_overflow_out  (chain_overflow[1]),
    .chain_underflow_out (chain_underflow[1])
  );

  dmu_tracker_section u_section_2 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .commit_valid        (commit_valid[2]),
    .commit_buf          (commit_buf[2]),
    .commit_rows         (commit_rows[2]),
    .release_valid       (release_valid[2]),
    .release_buf         (release_buf[2]),
    .release_rows        (release_rows[2]),
    .wr_valid            (wr_valid[2]),
    .wr_buf              (wr_buf[2]),
    .wr_ptr              (wr_ptr[2]),
    .rd_valid            (rd_valid[2]),
    .rd_buf              (rd_buf[2]),
    .rd_ptr              (rd_ptr[2]),
    .cfg_valid           (cfg1_valid),
    .cfg_buf             (cfg1_buf),
    .cfg_size            (cfg1_size),
    .read_start          (read_start[2]),
    .read_buf            (read_buf_q),
    .chain_valid_in      (1'b0),
    .chain_wr_in         (10'd0),
    .chain_rd_in         (10'd0),
    .chain_overflow_in   (1'b0),
    .chain_underflow_in  (1'b0),
    .chain_valid_out     (chain_valid[2]),
    .chain_wr_out        (chain_wr[2]),
    .chain_rd_out        (chain_rd[2]),
    .chain_overflow_out  (chain_overflow[2]),
    .chain_underflow_out (chain_underflow[2])
  );

  dmu_tracker_section u_section_3 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .commit_valid        (commit_valid[3]),
    .commit_buf          (commit_buf[3]),
    .commit_rows         (commit_rows[3]),
    .release_valid       (release_valid[3]),
    .release_buf         (release_buf[3]),
    .release_rows        (release_rows[3]),
    .wr_valid            (wr_valid[3]),
    .wr_buf              (wr_buf[3]),
    .wr_ptr              (wr_ptr[3]),
    .rd_valid            (rd_valid[3]),
    .rd_buf              (rd_buf[3]),
    .rd_ptr              (rd_ptr[3]),
    .cfg_valid           (cfg1_valid),
    .cfg_buf             (cfg1_buf),
    .cfg_size            (cfg1_size),
    .read_start          (read_start[3]),
    .read_buf            (read_buf_q),
    .chain_valid_in      (1'b0),
    .chain_wr_in         (10'd0),
    .chain_rd_in         (10'd0),
    .chain_overflow_in   (1'b0),
    .chain_underflow_in  (1'b0),
    .chain_valid_out     (chain_valid[3]),
    .chain_wr_out        (chain_wr[3]),
    .chain_rd_out        (chain_rd[3]),
    .chain_overflow_out  (chain_overflow[3]),
    .chain_underflow_out (chain_underflow[3])
  );

  dmu_tracker_section u_section_4 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .commit_valid        (commit_valid[4]),
    .commit_buf          (commit_buf[4]),
    .commit_rows         (commit_rows[4]),
    .release_valid       (release_valid[4]),
    .release_buf         (release_buf[4]),
    .release_rows        (release_rows[4]),
    .wr_valid            (wr_valid[4]),
    .wr_buf              (wr_buf[4]),
    .wr_ptr              (wr_ptr[4]),
    .rd_valid            (rd_valid[4]),
    .rd_buf              (rd_buf[4]),
    .rd_ptr              (rd_ptr[4]),
    .cfg_valid           (cfg1_valid),
    .cfg_buf             (cfg1_buf),
    .cfg_size            (cfg1_size),
    .read_start          (read_start[4]),
    .read_buf            (read_buf_q),
    .chain_valid_in      (chain_valid[0]),
    .chain_wr_in         (chain_wr[0]),
    .chain_rd_in         (chain_rd[0]),
    .chain_overflow_in   (chain_overflow[0]),
    .chain_underflow_in  (chain_underflow[0]),
    .chain_valid_out     (chain_valid[4]),
    .chain_wr_out        (chain_wr[4]),
    .chain_rd_out        (chain_rd[4]),
    .chain_overflow_out  (chain_overflow[4]),
    .chain_underflow_out (chain_underflow[4])
  );

  dmu_tracker_section u_section_5 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .commit_valid        (commit_valid[5]),
    .commit_buf          (commit_buf[5]),
    .commit_rows         (commit_rows[5]),
    .release_valid       (release_valid[5]),
    .release_buf         (release_buf[5]),
    .release_rows        (release_rows[5]),
    .wr_valid            (wr_valid[5]),
    .wr_buf              (wr_buf[5]),
    .wr_ptr              (wr_ptr[5]),
    .rd_valid            (rd_valid[5]),
    .rd_buf              (rd_buf[5]),
    .rd_ptr              (rd_ptr[5]),
    .cfg_valid           (cfg1_valid),
    .cfg_buf             (cfg1_buf),
    .cfg_size            (cfg1_size),
    .read_start          (read_start[5]),
    .read_buf            (read_buf_q),
    .chain_valid_in      (chain_valid[1]),
    .chain_wr_in         (chain_wr[1]),
    .chain_rd_in         (chain_rd[1]),
    .chain_overflow_in   (chain_overflow[1]),
    .chain_underflow_in  (chain_underflow[1]),
    .chain_valid_out     (chain_valid[5]),
    .chain_wr_out        (chain_wr[5]),
    .chain_rd_out        (chain_rd[5]),
    .chain_overflow_out  (chain_overflow[5]),
    .chain_underflow_out (chain_underflow[5])
  );

  dmu_tracker_section u_section_6 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .commit_valid        (commit_valid[6]),
    .commit_buf          (commit_buf[6]),
    .commit_rows         (commit_rows[6]),
    .release_valid       (release_valid[6]),
    .release_buf         (release_buf[6]),
    .release_rows        (release_rows[6]),
    .wr_valid            (wr_valid[6]),
    .wr_buf              (wr_buf[6]),
    .wr_ptr              (wr_ptr[6]),
    .rd_valid            (rd_valid[6]),
    .rd_buf              (rd_buf[6]),
    .rd_ptr              (rd_ptr[6]),
    .cfg_valid           (cfg1_valid),
    .cfg_buf             (cfg1_buf),
    .cfg_size            (cfg1_size),
    .read_start          (read_start[6]),
    .read_buf            (read_buf_q),
    .chain_valid_in      (chain_valid[2]),
    .chain_wr_in         (chain_wr[2]),
    .chain_rd_in         (chain_rd[2]),
    .chain_overflow_in   (chain_overflow[2]),
    .chain_underflow_in  (chain_underflow[2]),
    .chain_valid_out     (chain_valid[6]),
    .chain_wr_out        (chain_wr[6]),
    .chain_rd_out        (chain_rd[6]),
    .chain_overflow_out  (chain_overflow[6]),
    .chain_underflow_out (chain_underflow[6])
  );

  dmu_tracker_section u_section_7 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .commit_valid        (commit_valid[7]),
    .commit_buf          (commit_buf[7]),
    .commit_rows         (commit_rows[7]),
    .release_valid       (release_valid[7]),
    .release_buf         (release_buf[7]),
    .release_rows        (release_rows[7]),
    .wr_valid            (wr_valid[7]),
    .wr_buf              (wr_buf[7]),
    .wr_ptr              (wr_ptr[7]),
    .rd_valid            (rd_valid[7]),
    .rd_buf              (rd_buf[7]),
    .rd_ptr              (rd_ptr[7]),
    .cfg_valid           (cfg1_valid),
    .cfg_buf             (cfg1_buf),
    .cfg_size            (cfg1_size),
    .read_start          (read_start[7]),
    .read_buf            (read_buf_q),
    .chain_valid_in      (chain_valid[3]),
    .chain_wr_in         (chain_wr[3]),
    .chain_rd_in         (chain_rd[3]),
    .chain_overflow_in   (chain_overflow[3]),
    .chain_underflow_in  (chain_underflow[3]),
    .chain_valid_out     (chain_valid[7]),
    .chain_wr_out        (chain_wr[7]),
    .chain_rd_out        (chain_rd[7]),
    .chain_overflow_out  (chain_overflow[7]),
    .chain_underflow_out (chain_underflow[7])
  );

  // Error pulses, from the chain registers of the south sections
  assign error_overflow  = chain_overflow[4] || chain_overflow[5] || chain_overflow[6] || chain_overflow[7];
  assign error_underflow = chain_underflow[4] || chain_underflow[5] || chain_underflow[6] || chain_underflow[7];

  // ----------------------------------------------------------------------
  // Register reads
  // ----------------------------------------------------------------------

  logic       ptr_valid;
  logic [9:0] ptr_wr;
  logic [9:0] ptr_rd;

  assign ptr_valid = chain_valid[4] || chain_valid[5] || chain_valid[6] || chain_valid[7];
  assign ptr_wr    = chain_wr[4] | chain_wr[5] | chain_wr[6] | chain_wr[7];
  assign ptr_rd    = chain_rd[4] | chain_rd[5] | chain_rd[6] | chain_rd[7];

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
      base_or = base_or | ({9{read_buf_q == 5'(b)}} & base[b]);
      size_or = size_or | ({10{read_buf_q == 5'(b)}} & size[b]);
    end
    base_pick <= base_or;
    size_pick <= size_or;
  end

  // Read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= ptr_valid || cfg_read2;
    end
  end

  always_ff @(posedge clk) begin
    if (ptr_valid) begin
      read_data <= {6'd0, ptr_rd, 6'd0, ptr_wr};
    end else begin
      read_data <= {6'd0, size_pick, 7'd0, base_pick};
    end
  end

endmodule
