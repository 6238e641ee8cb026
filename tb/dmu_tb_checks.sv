// ----------------------------------------------------------------------
// dmu_tb_checks.sv     Port assertions: handshakes, resets, timing
// ----------------------------------------------------------------------

module dmu_tb_checks
  import dmu_pkg::*;
  import dmu_tb_pkg::*;
(
  input logic          clk_core,
  input logic          clk_ring,
  input logic          rst_core_n,
  input logic          rst_ring_n,
  input logic          judge,

  input logic          unp_valid,
  input logic          unp_ready,
  input logic [1023:0] unp_data,
  input logic          unp_last,
  input logic          pck_valid,
  input logic          pck_ready,
  input logic          noc_in_credit,
  input logic          noc_out_active,
  input logic          noc_out_valid,
  input logic          ring_out_valid
);

  int   core_low_edges;
  int   ring_low_edges;
  logic core_in_reset;
  logic ring_in_reset;

  initial begin
    core_low_edges = 0;
    ring_low_edges = 0;
  end

  // ----------------------------------------------------------------------
  // Domain reset as the ports must show it
  // ----------------------------------------------------------------------

  // A domain counts as in reset once its pin has been low at the number of
  // edges its synchronizer and distribution register take, and stays so
  // until the pin rises.
  always @(posedge clk_core) begin
    core_in_reset  = core_low_edges >= CORE_RESET_EDGES && !rst_core_n;
    core_low_edges = rst_core_n ? 0 : core_low_edges + 1;
  end

  always @(posedge clk_ring) begin
    ring_in_reset  = ring_low_edges >= RING_RESET_EDGES && !rst_ring_n;
    ring_low_edges = rst_ring_n ? 0 : ring_low_edges + 1;
  end

  // ----------------------------------------------------------------------
  // No transfer while in reset
  // ----------------------------------------------------------------------

  always @(posedge clk_core) begin
    if (judge && core_in_reset) begin
      if (unp_valid !== 1'b0)
        fail($sformatf("reset: unp_valid is %b while the core is in reset", unp_valid));
      if (pck_ready !== 1'b0)
        fail($sformatf("reset: pck_ready is %b while the core is in reset", pck_ready));
      if (noc_in_credit !== 1'b0)
        fail($sformatf("reset: noc_in_credit is %b while the core is in reset", noc_in_credit));
      if (noc_out_valid !== 1'b0)
        fail($sformatf("reset: noc_out_valid is %b while the core is in reset", noc_out_valid));
      if (noc_out_active !== 1'b0)
        fail($sformatf("reset: noc_out_active is %b while the core is in reset", noc_out_active));
    end
  end

  always @(posedge clk_ring) begin
    if (judge && ring_in_reset && ring_out_valid !== 1'b0)
      fail($sformatf("reset: ring_out_valid is %b while the ring is in reset", ring_out_valid));
  end

  // ----------------------------------------------------------------------
  // Unpack stream holds an offered beat
  // ----------------------------------------------------------------------

  property unpack_beat_held;
    @(posedge clk_core) disable iff (!judge || !rst_core_n)
      unp_valid && !unp_ready |=> unp_valid && $stable(unp_data) && $stable(unp_last);
  endproperty

  assert property (unpack_beat_held)
    else fail("unpack: an offered beat changed or was withdrawn before unp_ready");

  // ----------------------------------------------------------------------
  // Known handshake outputs
  // ----------------------------------------------------------------------

  always @(posedge clk_core) begin
    if (judge && rst_core_n && $isunknown({pck_ready, noc_out_active}))
      fail($sformatf("ports: pck_ready %b, noc_out_active %b unknown out of reset", pck_ready, noc_out_active));
  end

endmodule
