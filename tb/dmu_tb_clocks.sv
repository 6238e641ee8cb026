// ----------------------------------------------------------------------
// dmu_tb_clocks.sv     Clock and reset generation
// ----------------------------------------------------------------------

module dmu_tb_clocks
  import dmu_tb_pkg::*;
(
  output logic clk_core,
  output logic clk_ring,
  output logic tck,
  output logic rst_core_n,
  output logic rst_ring_n,
  output logic trst_n
);

  real  core_period_ns;
  logic tck_running;
  longint unsigned core_cycle;

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  // The three clocks start at unrelated offsets, so that no edge of one
  // domain lines up with another's for long.
  initial begin
    core_period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    clk_core = 1'b0;
    #0.3;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    #1.1;
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  initial begin
    tck         = 1'b0;
    tck_running = 1'b1;
    #7.7;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      if (tck_running)
        tck = ~tck;
      else
        tck = 1'b0;
    end
  end

  initial core_cycle = 0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  initial begin
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    trst_n     = 1'b0;
  end

  // Pins change away from every clock edge, as they would from a board.
  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    trst_n     = 1'b0;
    repeat (20) @(posedge clk_ring);
    #0.37;
    trst_n     = 1'b1;
    rst_ring_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b1;
  endtask

  task automatic set_core_reset(logic level_n);
    rst_core_n = level_n;
  endtask

  task automatic set_ring_reset(logic level_n);
    rst_ring_n = level_n;
  endtask

  task automatic set_tap_reset(logic level_n);
    trst_n = level_n;
  endtask

  task automatic run_tck(logic running);
    if (!running)
      wait (tck == 1'b0);
    tck_running = running;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

endmodule
