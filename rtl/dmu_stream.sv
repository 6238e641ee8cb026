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

  logic [NS-1:0]         lane_not_empty;
  logic [NS-1:0][128:0]  lane_head;
  logic                  all_lanes;
  logic                  out_valid;
  logic                  out_load;

  assign all_lanes = &lane_not_empty;
  assign out_load  = all_lanes && (!out_valid || unp_ready);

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
      .pop        (out_load),
      .head_data  (lane_head[s]),
      .head_valid (lane_not_empty[s]),
      .count      ()
    );
  end

  // Credit for each entry taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unp_lane_credit <= '0;
    end else begin
      unp_lane_credit <= {NS{out_load}};
    end
  end

  // ----------------------------------------------------------------------
  // Unpack output register, held until taken
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= 1'b1;
    end else if (unp_ready) begin
      out_valid <= 1'b0;
    end
  end

  for (genvar s = 0; s < NS; s++) begin : g_out
    logic out_clk;

    dmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    logic [127:0] lane_out;

    always_ff @(posedge out_clk) begin
      lane_out <= lane_head[s][127:0];
    end

    assign unp_data[LANE_BITS*s +: LANE_BITS] = lane_out;

    // The lanes end their tiles together, so lane 0 gives the last flag
    if (s == 0) begin : g_last
      always_ff @(posedge out_clk) begin
        unp_last <= lane_head[0][128];
      end
    end
  end

  assign unp_valid = out_valid;

  // ----------------------------------------------------------------------
  // Pack input register and lane credits
  // ----------------------------------------------------------------------

  logic                                  ready_q;
  logic                                  accept;
  logic                                  ready_if_taken;
  logic                                  ready_if_idle;
  logic [NS-1:0][$clog2(PCK_CREDITS+1)-1:0] credits;

  assign pck_ready = ready_q;
  assign accept    = pck_valid && pck_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pck_lane_valid <= '0;
    end else begin
      pck_lane_valid <= {NS{accept}};
    end
  end

  // Data is loaded every cycle, and the lane valid says which cycles count
  always_ff @(posedge clk) begin
    for (int s = 0; s < NS; s++) begin
      pck_lane_data[s] <= pck_data[LANE_BITS*s +: LANE_BITS];
    end
    pck_lane_last <= {NS{pck_last}};
  end

  // Credit counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < NS; s++) begin
        credits[s] <= ($clog2(PCK_CREDITS+1))'(PCK_CREDITS);
      end
    end else begin
      for (int s = 0; s < NS; s++) begin
        if (accept && !pck_lane_credit[s]) begin
          credits[s] <= credits[s] - 1'b1;
        end else if (!accept && pck_lane_credit[s]) begin
          credits[s] <= credits[s] + 1'b1;
        end
      end
    end
  end

  // Ready is decided a cycle ahead for both outcomes of this cycle's
  // handshake, so that the port input only steers the last mux.
  always_comb begin
    ready_if_taken = 1'b1;
    ready_if_idle  = 1'b1;
    for (int s = 0; s < NS; s++) begin
      ready_if_taken &= (credits[s] >= 2) || ((credits[s] >= 1) && pck_lane_credit[s]);
      ready_if_idle  &= (credits[s] >= 1) || pck_lane_credit[s];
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
      error_pack_last <= accept && (pck_last != (pack_beat == 4'd15));
      if (accept) begin
        pack_beat <= pck_last ? 4'd0 : pack_beat + 1'b1;
      end
    end
  end

endmodule
