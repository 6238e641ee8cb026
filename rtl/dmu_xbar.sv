// ----------------------------------------------------------------------
// dmu_xbar.sv          8x8 transpose crossbar between slices
// ----------------------------------------------------------------------

module dmu_xbar
  import dmu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Sources
  input  logic [NUM_SLICES-1:0]             tx_valid,
  input  logic [NUM_SLICES-1:0][2:0]        tx_dest,
  input  logic [NUM_SLICES-1:0][63:0]       tx_data,
  output logic [NUM_SLICES-1:0]             tx_credit,

  // Destinations
  output logic [NUM_SLICES-1:0]             rx_valid,
  output logic [NUM_SLICES-1:0][63:0]       rx_data,
  input  logic [NUM_SLICES-1:0]             rx_credit,

  output logic                              error_conflict
);

  localparam int NS = NUM_SLICES;

  // ----------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------

  logic [NS-1:0][NS-1:0] in_hot;
  logic [NS-1:0][63:0]   in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_hot <= '0;
    end else begin
      for (int s = 0; s < NS; s++) begin
        for (int d = 0; d < NS; d++) begin
          in_hot[s][d] <= tx_valid[s] && (tx_dest[s] == 3'(d));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    in_data <= tx_data;
  end

  // ----------------------------------------------------------------------
  // Switch and output registers
  // ----------------------------------------------------------------------

  // Two sources naming one destination in a cycle break the credit rule.
  // The lower-numbered source is passed and the error flag is raised.
  logic [NS-1:0][NS-1:0] pick;
  logic [NS-1:0]         conflict;
  logic [NS-1:0][2:0]    last_source;

  always_comb begin
    for (int d = 0; d < NS; d++) begin
      logic seen;
      seen        = 1'b0;
      conflict[d] = 1'b0;
      for (int s = 0; s < NS; s++) begin
        pick[d][s]  = in_hot[s][d] && !seen;
        conflict[d] = conflict[d] || (in_hot[s][d] && seen);
        seen        = seen || in_hot[s][d];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid       <= '0;
      last_source    <= '0;
      error_conflict <= 1'b0;
    end else begin
      error_conflict <= |conflict;
      for (int d = 0; d < NS; d++) begin
        rx_valid[d] <= |pick[d];
        for (int s = 0; s < NS; s++) begin
          if (pick[d][s]) begin
            last_source[d] <= 3'(s);
          end
        end
      end
    end
  end

  // The output data is held inverted, because the kit's flops have only an
  // inverted output, so the slices' inputs need no inverter.
  logic [NS-1:0][63:0] rx_data_n;

  always_ff @(posedge clk) begin
    for (int d = 0; d < NS; d++) begin
      logic [63:0] merged;
      merged = '0;
      for (int s = 0; s < NS; s++) begin
        merged = merged | ({64{pick[d][s]}} & in_data[s]);
      end
      rx_data_n[d] <= ~merged;
    end
  end

  assign rx_data = ~rx_data_n;

  // ----------------------------------------------------------------------
  // Credits back to the source that last sent to each destination
  // ----------------------------------------------------------------------

  // The returned credits are captured beside the crossbar with the source
  // that each destination last took, so that the route back starts from
  // registers. The pair is taken in the same cycle, which keeps the credit
  // with the source that was current when the slice returned it.
  logic [NS-1:0]      credit_in;
  logic [NS-1:0][2:0] credit_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= rx_credit;
    end
  end

  always_ff @(posedge clk) begin
    credit_source <= last_source;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_credit <= '0;
    end else begin
      for (int s = 0; s < NS; s++) begin
        logic returned;
        returned = 1'b0;
        for (int d = 0; d < NS; d++) begin
          returned = returned || (credit_in[d] && credit_source[d] == 3'(s));
        end
        tx_credit[s] <= returned;
      end
    end
  end

endmodule
