// ----------------------------------------------------------------------
// dmu_tb_tap.sv        IEEE 1149.1 TAP driver
// ----------------------------------------------------------------------

module dmu_tb_tap
  import dmu_pkg::*;
  import dmu_tb_pkg::*;
(
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // The driver changes TMS and TDI on the falling edge and samples TDO on
  // the rising edge, half a TCK period after the TAP changed it.
  task automatic step(logic tms_value, logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic step_tms(logic tms_value);
    logic ignored;
    step(tms_value, 1'b0, ignored);
  endtask

  // ----------------------------------------------------------------------
  // State moves
  // ----------------------------------------------------------------------

  task automatic reset_to_idle();
    repeat (5) step_tms(1'b1);
    step_tms(1'b0);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step_tms(1'b0);
  endtask

  // Shift from Run-Test/Idle through Shift-xR and back to Run-Test/Idle,
  // one scan at a time in the server below.
  logic        scan_select_ir;
  int          scan_length;
  logic [63:0] scan_in;
  logic [63:0] scan_out;
  int          scan_pause_at;
  int          scans_made;
  int          scans_done;

  initial begin
    scans_made = 0;
    scans_done = 0;
    forever begin
      logic bit_out;
      wait (scans_made != scans_done);
      scan_out = '0;
      step_tms(1'b1);
      if (scan_select_ir)
        step_tms(1'b1);
      step_tms(1'b0);
      step_tms(scan_length == 0);
      for (int i = 0; i < scan_length; i++) begin
        step(i == scan_length - 1 || i == scan_pause_at - 1, scan_in[i], bit_out);
        scan_out[i] = bit_out;
        if (i == scan_pause_at - 1 && i != scan_length - 1) begin
          step_tms(1'b0);
          step_tms(1'b0);
          step_tms(1'b1);
          step_tms(1'b0);
        end
      end
      step_tms(1'b1);
      step_tms(1'b0);
      scans_done++;
    end
  end

  // A scan with pause_at above 0 goes through Exit1, Pause and Exit2 after
  // that many bits and then shifts the rest. A scan of length 0 goes from
  // Capture straight to Exit1.
  task automatic shift(logic select_ir, int length, logic [63:0] data_in, output logic [63:0] data_out,
                       input int pause_at = 0);
    wait (scans_made == scans_done);
    scan_pause_at  = pause_at;
    scan_select_ir = select_ir;
    scan_length    = length;
    scan_in        = data_in;
    scans_made++;
    wait (scans_made == scans_done);
    data_out = scan_out;
  endtask

  task automatic ir_scan(logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] data_out;
    shift(1'b1, TAP_IR_BITS, 64'(instruction), data_out);
    captured = data_out[3:0];
    if (captured !== 4'b0001)
      fail($sformatf("tap: Capture-IR loaded %b, not 0001", captured));
    else
      passed_check();
  endtask

  task automatic dr_scan(int length, logic [63:0] data_in, output logic [63:0] data_out);
    shift(1'b0, length, data_in, data_out);
  endtask

  task automatic instruction(logic [3:0] code);
    logic [3:0] captured;
    ir_scan(code, captured);
  endtask

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  task automatic read_idcode(output logic [31:0] value);
    logic [63:0] data_out;
    instruction(IR_IDCODE);
    dr_scan(32, '0, data_out);
    value = data_out[31:0];
  endtask

  task automatic write_bit(logic [3:0] code, logic value, output logic captured);
    logic [63:0] data_out;
    instruction(code);
    dr_scan(1, 64'(value), data_out);
    captured = data_out[0];
  endtask

  task automatic read_bist_status(output logic [31:0] done, output logic [31:0] failed);
    logic [63:0] data_out;
    instruction(IR_BIST_STATUS);
    dr_scan(64, '0, data_out);
    done   = data_out[31:0];
    failed = data_out[63:32];
  endtask

endmodule
