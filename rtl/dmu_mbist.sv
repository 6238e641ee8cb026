// ----------------------------------------------------------------------
// dmu_mbist.sv         March C- engine for the slice's four macros
// ----------------------------------------------------------------------

module dmu_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_start,
  output logic         bist_active,
  output logic         bist_done,
  output logic [3:0]   bist_fail,

  // Banks, one at a time
  output logic [1:0]   bank_ce,
  output logic         bank_we,
  output logic [7:0]   bank_addr,
  output logic [127:0] bank_wdata,
  output logic         bank_read,
  output logic         bank_select,
  input  logic [127:0] read_data,

  // Staging macros, both at once
  output logic         stage_ren,
  output logic [5:0]   stage_raddr,
  output logic         stage_wen,
  output logic [5:0]   stage_waddr,
  output logic [63:0]  stage_wdata,
  input  logic [63:0]  stage0_read_reg,
  input  logic [63:0]  stage1_read_reg
);

  // Targets in order: staging pair, bank 0, bank 1
  localparam logic [1:0] TARGET_STAGE = 2'd0;
  localparam logic [1:0] TARGET_BANK0 = 2'd1;
  localparam logic [1:0] TARGET_BANK1 = 2'd2;
  localparam logic [1:0] TARGET_END   = 2'd3;

  logic       start_reg;
  logic       start_seen;
  logic       running;
  logic [1:0] target;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;
  logic [7:0] last_address;
  logic       descending;
  logic       two_ops;
  logic       op_read;
  logic       op_value;
  logic       address_end;
  logic       element_end;
  logic [2:0] flush;

  assign bist_active  = start_reg;
  assign last_address = (target == TARGET_STAGE) ? 8'd63 : 8'd255;

  // March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  always_comb begin
    descending = (element == 3'd3) || (element == 3'd4);
    two_ops    = (element != 3'd0) && (element != 3'd5);
    case (element)
      3'd0:    begin op_read = 1'b0;        op_value = 1'b0;       end
      3'd1:    begin op_read = !second_op;  op_value = second_op;  end
      3'd2:    begin op_read = !second_op;  op_value = !second_op; end
      3'd3:    begin op_read = !second_op;  op_value = second_op;  end
      3'd4:    begin op_read = !second_op;  op_value = !second_op; end
      default: begin op_read = 1'b1;        op_value = 1'b0;       end
    endcase
  end

  assign address_end = descending ? (address == 8'd0) : (address == last_address);
  assign element_end = address_end && (!two_ops || second_op);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_reg  <= 1'b0;
      start_seen <= 1'b0;
      running    <= 1'b0;
      target     <= TARGET_STAGE;
      element    <= 3'd0;
      second_op  <= 1'b0;
      address    <= 8'd0;
      flush      <= 3'd0;
      bist_done  <= 1'b0;
    end else begin
      start_reg  <= bist_start;
      start_seen <= start_reg;
      if (start_reg && !start_seen) begin
        running   <= 1'b1;
        target    <= TARGET_STAGE;
        element   <= 3'd0;
        second_op <= 1'b0;
        address   <= 8'd0;
        bist_done <= 1'b0;
      end else if (!start_reg) begin
        running <= 1'b0;
        flush   <= 3'd0;
      end else if (running) begin
        if (two_ops && !second_op) begin
          second_op <= 1'b1;
        end else begin
          second_op <= 1'b0;
          if (!element_end) begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end else if (element != 3'd5) begin
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? last_address : 8'd0;
          end else begin
            element <= 3'd0;
            address <= 8'd0;
            target  <= target + 2'd1;
            if (target == TARGET_BANK1) begin
              running <= 1'b0;
              flush   <= 3'd4;
            end
          end
        end
      end else if (flush != 3'd0) begin
        flush <= flush - 3'd1;
        if (flush == 3'd1)
          bist_done <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Macro controls, registered
  // ----------------------------------------------------------------------

  logic issue;

  assign issue = running && (target != TARGET_END);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce   <= 2'b00;
      bank_we   <= 1'b0;
      bank_read <= 1'b0;
      stage_ren <= 1'b0;
      stage_wen <= 1'b0;
    end else begin
      bank_ce[0] <= issue && (target == TARGET_BANK0);
      bank_ce[1] <= issue && (target == TARGET_BANK1);
      bank_we    <= issue && !op_read;
      bank_read  <= issue && op_read && (target != TARGET_STAGE);
      stage_ren  <= issue && op_read && (target == TARGET_STAGE);
      stage_wen  <= issue && !op_read && (target == TARGET_STAGE);
    end
  end

  // March data is a solid pattern, so one register holds it for every
  // data bit, and one address register serves both macro kinds
  logic write_value;

  always_ff @(posedge clk) begin
    bank_addr   <= address;
    write_value <= op_value;
    bank_select <= (target == TARGET_BANK1);
  end

  assign bank_wdata  = {128{write_value}};
  assign stage_raddr = bank_addr[5:0];
  assign stage_waddr = bank_addr[5:0];
  assign stage_wdata = {64{write_value}};

  // ----------------------------------------------------------------------
  // Compare two cycles after the access, at the read registers
  // ----------------------------------------------------------------------

  logic       check_bank  [2];
  logic       check_stage [2];
  logic       check_value [2];
  logic       check_which [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_bank[0]  <= 1'b0;
      check_bank[1]  <= 1'b0;
      check_stage[0] <= 1'b0;
      check_stage[1] <= 1'b0;
    end else begin
      check_bank[0]  <= bank_read;
      check_bank[1]  <= check_bank[0];
      check_stage[0] <= stage_ren;
      check_stage[1] <= check_stage[0];
    end
  end

  always_ff @(posedge clk) begin
    check_value[0] <= write_value;
    check_value[1] <= check_value[0];
    check_which[0] <= bank_select;
    check_which[1] <= check_which[0];
  end

  logic bank_mismatch;
  logic stage0_mismatch;
  logic stage1_mismatch;

  assign bank_mismatch   = (read_data != {128{check_value[1]}});
  assign stage0_mismatch = (stage0_read_reg != {64{check_value[1]}});
  assign stage1_mismatch = (stage1_read_reg != {64{check_value[1]}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 4'd0;
    end else if (start_reg && !start_seen) begin
      bist_fail <= 4'd0;
    end else begin
      if (check_bank[1] && bank_mismatch) begin
        if (check_which[1])
          bist_fail[1] <= 1'b1;
        else
          bist_fail[0] <= 1'b1;
      end
      if (check_stage[1] && stage0_mismatch)
        bist_fail[2] <= 1'b1;
      if (check_stage[1] && stage1_mismatch)
        bist_fail[3] <= 1'b1;
    end
  end

endmodule
