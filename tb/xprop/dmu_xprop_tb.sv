// ----------------------------------------------------------------------
// dmu_xprop_tb.sv      Control outputs after reset, four-state netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module dmu_xprop_tb;

  localparam int    CORE        = 0;
  localparam int    RING        = 1;
  localparam int    TAP         = 2;
  localparam string DOMAIN_NAME [3] = '{"core", "ring", "tap"};

  // Release falls between the edges of all three clocks
  localparam real   RELEASE_NS  = 400.1;
  localparam real   WATCH_NS    = 1300.0;

  logic clk_core   = 1'b0;
  logic clk_ring   = 1'b0;
  logic tck        = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic trst_n     = 1'b0;

  // TMS high keeps the TAP in Test-Logic-Reset
  logic tms        = 1'b1;

  `include "dmu_xprop_ports.svh"

  // Clocks
  initial
    forever #0.5 clk_core = ~clk_core;

  initial begin
    #0.2;
    forever #2.5 clk_ring = ~clk_ring;
  end

  initial begin
    #0.35;
    forever #20 tck = ~tck;
  end

  // Edge counts, from time 0 and again from the release
  bit released;
  int edges [3];

  always @(posedge clk_core)
    edges[CORE]++;

  always @(posedge clk_ring)
    edges[RING]++;

  always @(posedge tck)
    edges[TAP]++;

  // Samples between edges
  int known_in_reset [CONTROLS];
  int last_unknown   [CONTROLS];
  int unknown_count  [CONTROLS];
  bit unknown_now    [CONTROLS];

  task automatic sample(input int domain);
    for (int i = 0; i < CONTROLS; i++) begin
      if (CONTROL_DOMAIN[i] != domain)
        continue;
      if (!released) begin
        if ($isunknown(control[i]))
          known_in_reset[i] = -1;
        else if (known_in_reset[i] < 0)
          known_in_reset[i] = edges[domain];
      end
      else begin
        unknown_now[i] = $isunknown(control[i]);
        if (unknown_now[i]) begin
          last_unknown[i] = edges[domain];
          unknown_count[i]++;
        end
      end
    end
  endtask

  always @(negedge clk_core)
    sample(CORE);

  always @(negedge clk_ring)
    sample(RING);

  always @(negedge tck)
    sample(TAP);

  function automatic string pad(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  // Reset, release and report
  int    failures;
  string known_from;

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      known_in_reset[i] = -1;
      last_unknown[i]   = -1;
    end

    #(RELEASE_NS);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    trst_n     = 1'b1;
    released   = 1'b1;
    edges      = '{0, 0, 0};
    #0.01;
    sample(CORE);
    sample(RING);
    sample(TAP);

    #(WATCH_NS);
    $display("resets released together at %0.2f ns, watched for %0.0f ns: %0d core, %0d ring and %0d TCK cycles",
             RELEASE_NS, WATCH_NS, edges[CORE], edges[RING], edges[TAP]);
    $display("output            domain  known in reset  known after release  unknown samples  value  result");
    for (int i = 0; i < CONTROLS; i++) begin
      if (last_unknown[i] < 0)
        known_from = "cycle 0";
      else if (!unknown_now[i])
        known_from = $sformatf("cycle %0d", last_unknown[i] + 1);
      else
        known_from = "never";
      $display("%s%s%s%s%s%s%s", pad(CONTROL_NAME[i], 18), pad(DOMAIN_NAME[CONTROL_DOMAIN[i]], 8),
               pad(known_in_reset[i] < 0 ? "no" : $sformatf("edge %0d", known_in_reset[i]), 16),
               pad(known_from, 21), pad($sformatf("%0d", unknown_count[i]), 17), pad($sformatf("%b", control[i]), 7),
               last_unknown[i] < 0 ? "pass" : "FAIL");
      if (last_unknown[i] >= 0)
        failures++;
    end
    report_other_outputs();

    if (failures != 0)
      $fatal(1, "XPROP FAIL: %0d of %0d control outputs unknown after the release", failures, CONTROLS);
    $display("XPROP PASS: %0d control outputs known from the release on", CONTROLS);
    $finish;
  end

endmodule
