// ----------------------------------------------------------------------
// dmu_noc_drain.sv     Drain FIFO and row bus stage of one slice
// ----------------------------------------------------------------------

module dmu_noc_drain
  import dmu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Drain rows from the slice
  input  logic          drain_valid,
  input  logic [127:0]  drain_data,
  input  logic          drain_last,
  output logic          drain_credit,

  // Row bus stage: loaded from the FIFO with the other stages, then
  // shifted towards the port one flit a send, each a cycle after the port
  // decides it
  input  logic          load,
  input  logic          shift,
  input  logic [128:0]  bus_in,
  output logic [128:0]  bus_out
);

  localparam int DEPTH      = DRAIN_CREDITS;
  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic                  pop;
  logic                  shift_stage;
  logic [INDEX_BITS-1:0] write_ptr;
  logic [INDEX_BITS-1:0] read_ptr;
  logic [128:0]          entry [DEPTH];
  logic [128:0]          head;

  // Load and shift, registered beside the stage
  //
  // The port's load and send reach all eight stages across the die, so
  // each stage takes them through a register of its own. The whole chain
  // then runs a cycle behind the port's decisions, and the port delays its
  // output register to match.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop         <= 1'b0;
      shift_stage <= 1'b0;
    end else begin
      pop         <= load;
      shift_stage <= shift;
    end
  end

  // Pointers only. The NoC port counts the entries, since it decides every pop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (drain_valid) begin
        write_ptr <= (write_ptr == INDEX_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == INDEX_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
    end
  end

  // Storage, a gated clock on each entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [128:0] value;

    dmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (drain_valid && (write_ptr == INDEX_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {drain_last, drain_data};
    end

    assign entry[i] = value;
  end

  assign head = entry[read_ptr];

  // A credit for each row taken
  //
  // The credit leaves with the decision, in the cycle of the pop, so the
  // slice's loop keeps its length. The slice registers the credit before it
  // sends again, so the next row reaches the FIFO after the pop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_credit <= 1'b0;
    end else begin
      drain_credit <= load;
    end
  end

  // Bus stage
  logic         stage_clk;
  logic [128:0] stage;

  dmu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (pop || shift_stage),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= pop ? head : bus_in;
  end

  assign bus_out = stage;

endmodule
