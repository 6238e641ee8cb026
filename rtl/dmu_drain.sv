// ----------------------------------------------------------------------
// dmu_drain.sv         NoC drain reader
// ----------------------------------------------------------------------

module dmu_drain
  import dmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Claimed tile
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [4:0]   tile_buf,
  input  logic [8:0]   tile_base,
  input  logic [9:0]   tile_size,
  input  logic [8:0]   tile_offset,
  input  logic [4:0]   tile_rows,
  input  logic         tile_job_last,

  // Bank read
  output logic         rd_valid,
  output logic [8:0]   rd_row,
  input  logic         rd_grant,
  input  logic [127:0] read_data,

  // Drain port
  output logic         drain_valid,
  output logic [127:0] drain_data,
  output logic         drain_last,
  input  logic         drain_credit,

  // Release
  output logic         release_valid,
  output logic [4:0]   release_buf,
  output logic [4:0]   release_rows,
  output logic         release_job_last
);

  logic               cur_valid;
  logic [4:0]         cur_buf;
  logic [8:0]         cur_base;
  logic signed [10:0] cur_offset;
  logic signed [10:0] cur_offset_wrapped;
  logic [4:0]         cur_rows;
  logic               cur_job_last;
  logic [4:0]         row;
  logic               row_last;
  logic [1:0]         credits;
  logic               credit_in;

  logic               addr_valid;
  logic [8:0]         addr_sum;
  logic signed [10:0] addr_sum_wrapped;
  logic               addr_last;
  logic               request_last;
  logic               step;
  logic               granted;
  logic               data_last [2];
  logic               data_valid [2];

  assign row_last   = (row == cur_rows - 5'd1);
  assign tile_ready = tile_valid && !cur_valid && !addr_valid && !rd_valid;
  assign granted    = rd_valid && rd_grant;

  // One row in flight from address to grant, a credit held for each
  assign step = cur_valid && !addr_valid && !rd_valid && (credits != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid  <= 1'b0;
      row        <= 5'd0;
      addr_valid <= 1'b0;
      rd_valid   <= 1'b0;
      credit_in  <= 1'b0;
      credits    <= 2'(DRAIN_CREDITS);
    end else begin
      credit_in <= drain_credit;
      credits   <= credits + 2'(credit_in) - 2'(step);
      if (tile_ready) begin
        cur_valid <= 1'b1;
        row       <= 5'd0;
      end else if (step) begin
        row <= row + 5'd1;
        if (row_last)
          cur_valid <= 1'b0;
      end
      addr_valid <= step;
      if (addr_valid)
        rd_valid <= 1'b1;
      else if (rd_grant)
        rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_ready) begin
      cur_buf            <= tile_buf;
      cur_base           <= tile_base;
      cur_offset         <= $signed({2'b00, tile_offset});
      cur_offset_wrapped <= $signed({2'b00, tile_offset}) - $signed({1'b0, tile_size});
      cur_rows           <= tile_rows;
      cur_job_last       <= tile_job_last;
    end
    if (step) begin
      addr_sum         <= 9'(cur_offset + $signed({6'd0, row}));
      addr_sum_wrapped <= cur_offset_wrapped + $signed({6'd0, row});
      addr_last        <= row_last;
    end
    if (addr_valid) begin
      rd_row       <= cur_base + ((addr_sum_wrapped >= 11'sd0) ? addr_sum_wrapped[8:0] : addr_sum);
      request_last <= addr_last;
    end
  end

  // Read data reaches the read data register two cycles after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid[0] <= 1'b0;
      data_valid[1] <= 1'b0;
      drain_valid   <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      data_valid[0] <= granted;
      data_valid[1] <= data_valid[0];
      drain_valid   <= data_valid[1];
      release_valid <= granted && request_last;
    end
  end

  always_ff @(posedge clk) begin
    data_last[0] <= request_last;
    data_last[1] <= data_last[0];
    drain_last   <= data_last[1];
    if (data_valid[1])
      drain_data <= read_data;
    if (granted && request_last) begin
      release_buf      <= cur_buf;
      release_rows     <= cur_rows;
      release_job_last <= cur_job_last;
    end
  end

endmodule
