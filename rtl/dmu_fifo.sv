// ----------------------------------------------------------------------
// dmu_fifo.sv          Register FIFO, one push and one pop a cycle
// ----------------------------------------------------------------------

module dmu_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic                  full,
  output logic [COUNT_BITS-1:0] count
);

  localparam int PTR_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]    entry [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic                do_push;
  logic                do_pop;

  assign do_pop  = pop && (count != '0);
  assign do_push = push && (!full || do_pop);

  // Storage
  always_ff @(posedge clk) begin
    if (do_push)
      entry[write_ptr] <= push_data;
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (do_push)
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      if (do_pop)
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      count <= count + COUNT_BITS'(do_push) - COUNT_BITS'(do_pop);
    end
  end

  // Read mux over the real entries only, so that a depth other than 2^n has no undefined select
  always_comb begin
    head_data = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_ptr == PTR_BITS'(i))
        head_data = entry[i];
    end
  end

  assign head_valid = (count != '0);
  assign full       = (count == COUNT_BITS'(DEPTH));

endmodule
