// ----------------------------------------------------------------------
// dmu_bank_arb.sv      Bank port arbitration and read data register
// ----------------------------------------------------------------------

module dmu_bank_arb (
  input  logic         clk,
  input  logic         rst_n,

  // BIST owns the banks while active
  input  logic         bist_active,
  input  logic         bist_read,
  input  logic         bist_bank,

  // Unpack read, first priority
  input  logic         unpack_valid,
  input  logic [8:0]   unpack_row,

  // Drain read
  input  logic         drain_valid,
  input  logic [8:0]   drain_row,
  output logic         drain_grant,

  // Fill write
  input  logic         fill_valid,
  input  logic [8:0]   fill_row,
  input  logic [127:0] fill_data,
  output logic         fill_grant,

  // Pack write
  input  logic         pack_valid,
  input  logic [8:0]   pack_row,
  input  logic [127:0] pack_data,
  output logic         pack_grant,

  // Banks
  output logic [1:0]   bank_ce,
  output logic [1:0]   bank_we,
  output logic [7:0]   bank0_addr,
  output logic [7:0]   bank1_addr,
  output logic [127:0] bank0_wdata,
  output logic [127:0] bank1_wdata,
  input  logic [127:0] bank0_rdata,
  input  logic [127:0] bank1_rdata,

  // Read data register
  output logic [127:0] read_data
);

  logic       read_valid;
  logic [8:0] read_row;
  logic [1:0] read_hit;
  logic [1:0] fill_hit;
  logic [1:0] pack_hit;
  logic [1:0] fill_take;
  logic [1:0] pack_take;

  // One read a cycle: unpack, then drain
  assign read_valid  = !bist_active && (unpack_valid || drain_valid);
  assign read_row    = unpack_valid ? unpack_row : drain_row;
  assign drain_grant = !bist_active && drain_valid && !unpack_valid;

  // Each bank: the read, then the fill write, then the pack write
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_hit[b]  = read_valid && (read_row[0] == b[0]);
      fill_hit[b]  = !bist_active && fill_valid && (fill_row[0] == b[0]);
      pack_hit[b]  = !bist_active && pack_valid && (pack_row[0] == b[0]);
      fill_take[b] = fill_hit[b] && !read_hit[b];
      pack_take[b] = pack_hit[b] && !read_hit[b] && !fill_hit[b];
    end
  end

  assign fill_grant = |fill_take;
  assign pack_grant = |pack_take;

  assign bank_ce = read_hit | fill_take | pack_take;
  assign bank_we = fill_take | pack_take;

  assign bank0_addr  = read_hit[0] ? read_row[8:1] : (fill_take[0] ? fill_row[8:1] : pack_row[8:1]);
  assign bank1_addr  = read_hit[1] ? read_row[8:1] : (fill_take[1] ? fill_row[8:1] : pack_row[8:1]);
  assign bank0_wdata = fill_take[0] ? fill_data : pack_data;
  assign bank1_wdata = fill_take[1] ? fill_data : pack_data;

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
