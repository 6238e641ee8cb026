// ----------------------------------------------------------------------
// dmu_clock_mux.sv     Static test clock select
// ----------------------------------------------------------------------

module dmu_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  assign select_func = ~select_test;

  // The kit has no 2:1 mux, and AO22 puts a single non-inverting stage in
  // each clock path, which is enough because the select is static.
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (select_test),
    .B1 (clk_func),
    .B2 (select_func),
    .Y  (clk_out)
  );

endmodule
