// ----------------------------------------------------------------------
// dmu_tb.sv            Self-checking DMU testbench
// ----------------------------------------------------------------------

module dmu_tb;

  import dmu_pkg::*;
  import dmu_ref_pkg::*;
  import dmu_tb_pkg::*;

  // ----------------------------------------------------------------------
  // Ports of the design
  // ----------------------------------------------------------------------

  logic          clk_core;
  logic          clk_ring;
  logic          tck;
  logic          rst_core_n;
  logic          rst_ring_n;
  logic          trst_n;

  logic          unp_valid;
  logic          unp_ready;
  logic [1023:0] unp_data;
  logic          unp_last;
  logic          pck_valid;
  logic          pck_ready;
  logic [1023:0] pck_data;
  logic          pck_last;

  logic          noc_in_active;
  logic          noc_in_valid;
  logic [255:0]  noc_in_data;
  logic [15:0]   noc_in_hdr;
  logic          noc_in_credit;
  logic          noc_out_active;
  logic          noc_out_valid;
  logic [255:0]  noc_out_data;
  logic [15:0]   noc_out_hdr;
  logic          noc_out_credit;

  logic          ring_in_valid;
  logic [63:0]   ring_in_data;
  logic          ring_out_valid;
  logic [63:0]   ring_out_data;

  logic          scan_en;
  logic [31:0]   scan_in;
  logic [31:0]   scan_out;

  logic          tms;
  logic          tdi;
  logic          tdo;

  logic          judge;

  // In scan_mode the ring node runs on clk_core, and so does the ring master
  logic          ring_on_core;
  logic          ring_clock;

  assign ring_clock = ring_on_core ? clk_core : clk_ring;

  // ----------------------------------------------------------------------
  // Design and bench components
  // ----------------------------------------------------------------------

  dmu dut (.*);

  dmu_tb_clocks u_clocks (
    .clk_core   (clk_core),
    .clk_ring   (clk_ring),
    .tck        (tck),
    .rst_core_n (rst_core_n),
    .rst_ring_n (rst_ring_n),
    .trst_n     (trst_n)
  );

  dmu_tb_ring u_ring (
    .clk_ring       (ring_clock),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  dmu_tb_tap u_tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  dmu_tb_noc u_noc (
    .clk_core       (clk_core),
    .judge          (judge),
    .noc_in_active  (noc_in_active),
    .noc_in_valid   (noc_in_valid),
    .noc_in_data    (noc_in_data),
    .noc_in_hdr     (noc_in_hdr),
    .noc_in_credit  (noc_in_credit),
    .noc_out_active (noc_out_active),
    .noc_out_valid  (noc_out_valid),
    .noc_out_data   (noc_out_data),
    .noc_out_hdr    (noc_out_hdr),
    .noc_out_credit (noc_out_credit)
  );

  dmu_tb_pack_source u_pack (
    .clk_core  (clk_core),
    .pck_valid (pck_valid),
    .pck_ready (pck_ready),
    .pck_data  (pck_data),
    .pck_last  (pck_last)
  );

  dmu_tb_unpack_sink u_unpack (
    .clk_core  (clk_core),
    .judge     (judge),
    .unp_valid (unp_valid),
    .unp_ready (unp_ready),
    .unp_data  (unp_data),
    .unp_last  (unp_last)
  );

  dmu_tb_checks u_checks (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .judge          (judge),
    .unp_valid      (unp_valid),
    .unp_ready      (unp_ready),
    .unp_data       (unp_data),
    .unp_last       (unp_last),
    .pck_valid      (pck_valid),
    .pck_ready      (pck_ready),
    .noc_in_credit  (noc_in_credit),
    .noc_out_active (noc_out_active),
    .noc_out_valid  (noc_out_valid),
    .ring_out_valid (ring_out_valid)
  );

  initial begin
    judge        = 1'b0;
    ring_on_core = 1'b0;
    scan_en      = 1'b0;
    scan_in = '0;
  end

  `include "dmu_tb_flow.svh"
  `include "dmu_tb_tests.svh"

  // ----------------------------------------------------------------------
  // Run selection and verdict
  // ----------------------------------------------------------------------

  string test_name;
  real   watchdog_ns;

  // A run that hangs fails here. The limits sit at two to four times each
  // run's length, so a hang costs little of the runs' time budget.
  function automatic real watchdog_limit(string name);
    case (name)
      "bist":                      return 100000.0;
      "bist_fault":                return 40000.0;
      "reset_tap":                 return 30000.0;
      "backpressure":              return 30000.0;
      "workload":                  return 80000.0;
      "tracker":                   return 500000.0;
      "noc":                       return 25000.0;
      default:                     return 10000.0;
    endcase
  endfunction

  task automatic watchdog();
    watchdog_ns = watchdog_limit(test_name);
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    $display("dmu_tb: %0d checks passed, %0d failed", checks, failures);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Each run sits in its own process, so that the simulator compiles the
  // runs as separate functions.
  string test_names [12] = '{"workload", "formats", "transpose", "noc", "backpressure", "tracker",
                             "reset_core", "reset_ring", "reset_tap", "bist", "bist_fault", "ring"};
  int    test_index = -1;

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("dmu_tb: test %s, NUM_BUFFERS %0d", test_name, NUM_BUFFERS);
    fork
      watchdog();
    join_none
    start_bench();
    foreach (test_names[i])
      if (test_names[i] == test_name)
        test_index = i;
    if (test_index < 0) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
  end

  initial begin wait (test_index == 0);  test_workload();       finish_bench(); end
  initial begin wait (test_index == 1);  test_formats();        finish_bench(); end
  initial begin wait (test_index == 2);  test_transpose();      finish_bench(); end
  initial begin wait (test_index == 3);  test_noc();            finish_bench(); end
  initial begin wait (test_index == 4);  test_backpressure();   finish_bench(); end
  initial begin wait (test_index == 5);  test_tracker();        finish_bench(); end
  initial begin wait (test_index == 6);  test_reset_core();     finish_bench(); end
  initial begin wait (test_index == 7);  test_reset_ring();     finish_bench(); end
  initial begin wait (test_index == 8);  test_reset_tap();      finish_bench(); end
  initial begin wait (test_index == 9);  test_bist();           finish_bench(); end
  initial begin wait (test_index == 10); test_bist_fault();     finish_bench(); end
  initial begin wait (test_index == 11); test_ring();           finish_bench(); end

endmodule
