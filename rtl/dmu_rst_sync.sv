// ----------------------------------------------------------------------
// dmu_rst_sync.sv      Reset synchronizer and reset copies
// ----------------------------------------------------------------------

module dmu_rst_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_pin_n,
  input  logic              scan_mode,
  output logic [COPIES-1:0] rst_n,
  output logic              rst_port_n
);

  logic              rst_sync_n;
  logic [COPIES-1:0] rst_copy_n;

  // Assertion and release both pass the synchronizer
  dmu_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .async_in (rst_pin_n),
    .sync_out (rst_sync_n)
  );

  // One register a consumer, all at the same depth, so that every unit and
  // every port gate sees the reset change on the same edge.
  always_ff @(posedge clk) begin
    rst_copy_n <= {COPIES{rst_sync_n}};
  end

  // Test bypass
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    dmu_reset_mux u_bypass (
      .rst_func_n  (rst_copy_n[i]),
      .rst_test_n  (rst_pin_n),
      .select_test (scan_mode),
      .rst_out_n   (rst_n[i])
    );
  end

  // Port registers clear from the synchronizer output, one stage ahead, so
  // that they fall on the edge on which the copies fall and need no gate
  // between them and the port.
  dmu_reset_mux u_port_bypass (
    .rst_func_n  (rst_sync_n),
    .rst_test_n  (rst_pin_n),
    .select_test (scan_mode),
    .rst_out_n   (rst_port_n)
  );

endmodule
