// ----------------------------------------------------------------------
// dmu_test.sv          TAP controller, test mode and BIST sequencer
// ----------------------------------------------------------------------

module dmu_test
  import dmu_pkg::*;
(
  // TAP
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // Clocks
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  output logic        ring_clk,

  // Test controls
  output logic        scan_mode,

  // BIST, core domain
  output logic [7:0]  bist_start,
  input  logic [7:0]  bist_done,
  input  logic [31:0] bist_fail
);

  logic bist_en;

  // ----------------------------------------------------------------------
  // TAP controller
  // ----------------------------------------------------------------------

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // TAP registers clear without TCK, so that test mode and BIST can never
  // start up enabled.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ----------------------------------------------------------------------
  // Instruction register
  // ----------------------------------------------------------------------

  logic [TAP_IR_BITS-1:0] ir_shift;
  logic [TAP_IR_BITS-1:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
      ir       <= IR_IDCODE;
    end else begin
      unique case (state)
        TEST_LOGIC_RESET: ir       <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[TAP_IR_BITS-1:1]};
        UPDATE_IR:        ir       <= ir_shift;
        default:          ;
      endcase
    end
  end

  // Instruction decode
  logic select_idcode;
  logic select_scan_mode;
  logic select_bist_start;
  logic select_bist_status;
  logic select_bypass;

  assign select_idcode      = (ir == IR_IDCODE);
  assign select_scan_mode   = (ir == IR_SCAN_MODE);
  assign select_bist_start  = (ir == IR_BIST_START);
  assign select_bist_status = (ir == IR_BIST_STATUS);
  assign select_bypass      = !(select_idcode || select_scan_mode || select_bist_start || select_bist_status);

  // ----------------------------------------------------------------------
  // Data registers
  // ----------------------------------------------------------------------

  // One 64-bit shift path serves every data register. TDI enters at bit 63
  // for BIST_STATUS, at bit 31 for IDCODE and at bit 0 for the 1-bit ones.
  logic [63:0] dr_shift;
  logic [63:0] status_tck;
  logic        shift_32;
  logic        shift_1;

  assign shift_32 = select_idcode;
  assign shift_1  = select_bypass || select_scan_mode || select_bist_start;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else begin
      unique case (state)
        CAPTURE_DR: begin
          if (select_idcode) begin
            dr_shift <= {32'd0, IDCODE_VALUE};
          end else if (select_scan_mode) begin
            dr_shift <= {63'd0, scan_mode};
          end else if (select_bist_start) begin
            dr_shift <= {63'd0, bist_en};
          end else if (select_bist_status) begin
            dr_shift <= status_tck;
          end else begin
            dr_shift <= '0;
          end
        end
        SHIFT_DR: begin
          dr_shift[63:32] <= {tdi, dr_shift[63:33]};
          dr_shift[31]    <= shift_32 ? tdi : dr_shift[32];
          dr_shift[30:1]  <= dr_shift[31:2];
          dr_shift[0]     <= shift_1 ? tdi : dr_shift[1];
        end
        default: ;
      endcase
    end
  end

  // Test-mode and BIST enable bits
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      scan_mode <= 1'b0;
      bist_en   <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      scan_mode <= 1'b0;
      bist_en   <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (select_scan_mode) begin
        scan_mode <= dr_shift[0];
      end
      if (select_bist_start) begin
        bist_en <= dr_shift[0];
      end
    end
  end

  // TDO changes on the falling edge
  logic tdo_next;

  assign tdo_next = (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

  // ----------------------------------------------------------------------
  // Ring test clock
  // ----------------------------------------------------------------------

  dmu_clock_mux u_ring_clock_mux (
    .clk_func    (clk_ring),
    .clk_test    (clk_core),
    .select_test (scan_mode),
    .clk_out     (ring_clk)
  );

  // ----------------------------------------------------------------------
  // BIST sequencer, core domain
  // ----------------------------------------------------------------------

  logic        bist_en_core;
  logic [7:0]  done_core;
  logic [31:0] fail_core;

  dmu_sync #(
    .WIDTH (1)
  ) u_bist_en_sync (
    .clk      (clk_core),
    .async_in (bist_en),
    .sync_out (bist_en_core)
  );

  // Start to every slice, results registered at the boundary
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      bist_start <= '0;
      done_core  <= '0;
      fail_core  <= '0;
    end else begin
      bist_start <= {8{bist_en_core}};
      done_core  <= bist_done;
      fail_core  <= bist_fail;
    end
  end

  // Results into the TCK domain
  logic [7:0]  done_tck;
  logic [31:0] fail_tck;

  dmu_sync #(
    .WIDTH (40)
  ) u_status_sync (
    .clk      (tck),
    .async_in ({fail_core, done_core}),
    .sync_out ({fail_tck, done_tck})
  );

  for (genvar s = 0; s < 8; s++) begin : g_status
    assign status_tck[4*s +: 4]      = {4{done_tck[s]}};
    assign status_tck[32 + 4*s +: 4] = fail_tck[4*s +: 4];
  end

endmodule
