// ----------------------------------------------------------------------
// dmu_stream.sv        Unpack and pack stream ports and lane alignment
// ----------------------------------------------------------------------

module dmu_stream
  import dmu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             port_rst_n,
  input  logic                             scan_en,

  // Unpack stream
  output logic                             unp_valid,
  input  logic                             unp_ready,
  output logic [STREAM_BITS-1:0]           unp_data,
  output logic                             unp_last,

  // Pack stream
  input  logic                             pck_valid,
  output logic                             pck_ready,
  input  logic [STREAM_BITS-1:0]           pck_data,
  input  logic                             pck_last,

  // Unpack lanes from the slices
  input  logic [NUM_SLICES-1:0]            unp_lane_valid,
  input  logic [NUM_SLICES-1:0][127:0]     unp_lane_data,
  input  logic [NUM_SLICES-1:0]            unp_lane_last,
  output logic [NUM_SLICES-1:0]            unp_lane_credit,

  // Pack lanes to the slices
  output logic [NUM_SLICES-1:0]            pck_lane_valid,
  output logic [NUM_SLICES-1:0][127:0]     pck_lane_data,
  output logic [NUM_SLICES-1:0]            pck_lane_last,
  input  logic [NUM_SLICES-1:0]            pck_lane_credit,

  output logic                             error_pack_last
);

  localparam int NS = NUM_SLICES;

  // ----------------------------------------------------------------------
  // Unpack lane FIFOs
  // ----------------------------------------------------------------------

  localparam int LANE_COUNT_BITS = $clog2(UNP_CREDITS+1);

  logic [NS-1:0]                      lane_not_empty;
  logic [NS-1:0]                      lane_two;
  logic [NS-1:0][LANE_COUNT_BITS-1:0] lane_count;
  logic [NS-1:0][128:0]               lane_head;
  logic                               lanes_next;
  logic                               out_valid;
  logic                               skid_valid;
  logic                               skid_next;
  logic                               pop;
  logic                               pop_next;

  // Pop decided a cycle ahead
  //
  // The pop leaves a register, since the lanes stand along the whole north
  // edge. Every lane holds a beat in the next cycle if it holds one more
  // than this cycle's pop takes; a beat that arrives now is popped a cycle
  // later. The credit leaves with the pop, not a cycle after it, so the
  // credit loop stays at four cycles and four credits keep the full rate.
  for (genvar s = 0; s < NS; s++) begin : g_lane_state
    assign lane_not_empty[s] = (lane_count[s] != '0);
    assign lane_two[s]       = (lane_count[s] > LANE_COUNT_BITS'(1));
  end

  assign lanes_next = (&lane_two) || (!pop && (&lane_not_empty));
  assign skid_next  = out_valid && !unp_ready && (skid_valid || pop);
  assign pop_next   = lanes_next && !skid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop <= 1'b0;
    end else begin
      pop <= pop_next;
    end
  end

  for (genvar s = 0; s < NS; s++) begin : g_lane
    dmu_wide_fifo #(
      .WIDTH (129),
      .DEPTH (UNP_CREDITS)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (unp_lane_valid[s]),
      .push_data  ({unp_lane_last[s], unp_lane_data[s]}),
      .pop        (pop),
      .head_data  (lane_head[s]),
      .head_valid (),
      .count      (lane_count[s])
    );
  end

  // Credit for each entry taken, in the cycle of its pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unp_lane_credit <= '0;
    end else begin
      unp_lane_credit <= {NS{pop_next}};
    end
  end

  // ----------------------------------------------------------------------
  // Unpack output register and skid register
  // ----------------------------------------------------------------------

  // A beat popped while the output register is held waits in the skid
  // register, which the output register takes before the lanes again.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid  <= skid_valid || pop || (out_valid && !unp_ready);
      skid_valid <= skid_next;
    end
  end

  // Each lane keeps its own copy of the skid state beside its output
  // registers, so that no one register steers all 1,032 output muxes.
  logic [NS-1:0] lane_skid;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      lane_skid <= '0;
    end else begin
      lane_skid <= {NS{skid_next}};
    end
  end

  // unp_ready reaches the output registers only through their clock gates
  logic out_load;

  assign out_load = unp_ready || !out_valid;

  for (genvar s = 0; s < NS; s++) begin : g_out
    logic         skid_clk;
    logic         out_clk;
    logic [128:0] skid_beat;
    logic [128:0] out_beat_n;

    dmu_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (pop),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    dmu_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_beat <= lane_head[s];
    end

    // Held inverted, because the kit's flops have only an inverted output
    // and the port then needs no inverter.
    always_ff @(posedge out_clk) begin
      out_beat_n <= ~(lane_skid[s] ? skid_beat : lane_head[s]);
    end

    assign unp_data[LANE_BITS*s +: LANE_BITS] = ~out_beat_n[127:0];

    // The lanes end their tiles together, so lane 0 gives the last flag
    if (s == 0) begin : g_last
      assign unp_last = ~out_beat_n[128];
    end
  end

  assign unp_valid = out_valid;

  // ----------------------------------------------------------------------
  // Pack port registers, which drive the slices' lanes
  // ----------------------------------------------------------------------

  logic ready_q;
  logic accept;
  logic port_valid;
  logic port_last;

  assign pck_ready = ready_q;
  assign accept    = pck_valid && ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  // Data is loaded every cycle, and the valid says which cycles count
  always_ff @(posedge clk) begin
    for (int s = 0; s < NS; s++) begin
      pck_lane_data[s] <= pck_data[LANE_BITS*s +: LANE_BITS];
    end
    port_last <= pck_last;
  end

  assign pck_lane_valid = {NS{port_valid}};
  assign pck_lane_last  = {NS{port_last}};

  // ----------------------------------------------------------------------
  // Pack lane credits and ready
  // ----------------------------------------------------------------------

  // Returned credits are captured beside the counters, since the slices
  // stand up to the far corners of the die from the ready pin. The
  // counters take the registered valid, so that pck_valid only steers the
  // ready register.
  localparam int CREDIT_BITS = $clog2(PCK_CREDITS+1) + 1;

  logic [NS-1:0]                  credit_back;
  logic [NS-1:0][CREDIT_BITS-1:0] credits;
  logic [NS-1:0][CREDIT_BITS-1:0] available;
  logic                           ready_if_taken;
  logic                           ready_if_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_back <= '0;
    end else begin
      credit_back <= pck_lane_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < NS; s++) begin
        credits[s] <= CREDIT_BITS'(PCK_CREDITS);
      end
    end else begin
      for (int s = 0; s < NS; s++) begin
        credits[s] <= available[s];
      end
    end
  end

  // Ready is decided a cycle ahead for both outcomes of this cycle's
  // handshake, so that the port input only steers the last mux.
  always_comb begin
    ready_if_taken = 1'b1;
    ready_if_idle  = 1'b1;
    for (int s = 0; s < NS; s++) begin
      available[s]   = credits[s] + CREDIT_BITS'(credit_back[s]) - CREDIT_BITS'(port_valid);
      ready_if_taken &= (available[s] >= CREDIT_BITS'(2));
      ready_if_idle  &= (available[s] >= CREDIT_BITS'(1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept ? ready_if_taken : ready_if_idle;
    end
  end

  // ----------------------------------------------------------------------
  // Pack tile framing check
  // ----------------------------------------------------------------------

  logic [3:0] pack_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_beat       <= '0;
      error_pack_last <= 1'b0;
    end else begin
      error_pack_last <= port_valid && (port_last != (pack_beat == 4'd15));
      if (port_valid) begin
        pack_beat <= port_last ? 4'd0 : pack_beat + 1'b1;
      end
    end
  end

endmodule
