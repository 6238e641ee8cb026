// ----------------------------------------------------------------------
// dmu_scan_head.sv     Scan chain head registers and lockup latches
// ----------------------------------------------------------------------

module dmu_scan_head #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] scan_in,
  output logic [WIDTH-1:0] head_out
);

  logic [WIDTH-1:0] head_q;

  always_ff @(posedge clk) begin
    head_q <= scan_in;
  end

  // Each latch is open while clk is low and holds through the high phase,
  // so a slice whose tree clocks later than the top's still takes the bit
  // that the head register launched a cycle earlier.
  for (genvar index = 0; index < WIDTH; index++) begin : g_lockup
    DLLx1_ASAP7_75t_R u_lockup (
      .CLK (clk),
      .D   (head_q[index]),
      .Q   (head_out[index])
    );
  end

endmodule
