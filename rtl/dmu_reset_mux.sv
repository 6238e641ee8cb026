// ----------------------------------------------------------------------
// dmu_reset_mux.sv     Static scan-mode reset bypass
// ----------------------------------------------------------------------

module dmu_reset_mux (
  input  logic rst_func_n,
  input  logic rst_test_n,
  input  logic select_test,
  output logic rst_out_n
);

  logic select_func;

  assign select_func = ~select_test;

  // A synthesized mux kept a consensus term through which the reset pin
  // reached the synchronized resets with the select held in func mode. A
  // fixed AO22 gives the pin no path once the select is held.
  AO22x1_ASAP7_75t_R u_mux (
    .A1 (rst_test_n),
    .A2 (select_test),
    .B1 (rst_func_n),
    .B2 (select_func),
    .Y  (rst_out_n)
  );

endmodule
