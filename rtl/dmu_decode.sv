// ----------------------------------------------------------------------
// dmu_decode.sv        E4M3, E5M2 and BFP8 to BF16 beat decoder
// ----------------------------------------------------------------------

module dmu_decode
  import dmu_pkg::*;
(
  input  logic         clk,
  input  logic [1:0]   in_format,
  input  logic [127:0] in_data,
  input  logic [7:0]   in_exponent,
  output logic [127:0] out_beat
);

  localparam int LANES = 8;

  // ----------------------------------------------------------------------
  // Stage 1: significand, scale and leading one
  // ----------------------------------------------------------------------

  logic [1:0]        s1_format;
  logic [127:0]      s1_raw;
  logic              s1_sign   [LANES];
  logic [6:0]        s1_sig    [LANES];
  logic signed [9:0] s1_scale  [LANES];
  logic [2:0]        s1_lead   [LANES];
  logic              s1_zero   [LANES];
  logic              s1_nan    [LANES];
  logic              s1_inf    [LANES];

  logic [6:0]        sig_next   [LANES];
  logic signed [9:0] scale_next [LANES];
  logic [2:0]        lead_next  [LANES];
  logic              nan_next   [LANES];
  logic              inf_next   [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [6:0] code;
      logic [3:0] e4;
      logic [4:0] e5;

      code = in_data[8*i+6 -: 7];
      e4 = code[6:3];
      e5 = code[6:2];
      nan_next[i] = 1'b0;
      inf_next[i] = 1'b0;
      // Value is sig * 2^(scale - 127)
      case (in_format)
        FMT_E5M2: begin
          sig_next[i]   = {4'd0, e5 != 5'd0, code[1:0]};
          scale_next[i] = $signed({5'd0, (e5 == 5'd0) ? 5'd1 : e5}) + 10'sd110;
          inf_next[i]   = (e5 == 5'h1F) && (code[1:0] == 2'd0);
          nan_next[i]   = (e5 == 5'h1F) && (code[1:0] != 2'd0);
        end
        FMT_BFP8: begin
          sig_next[i]   = code[6:0];
          scale_next[i] = $signed({2'd0, in_exponent}) - 10'sd6;
        end
        default: begin
          sig_next[i]   = {3'd0, e4 != 4'd0, code[2:0]};
          scale_next[i] = $signed({6'd0, (e4 == 4'd0) ? 4'd1 : e4}) + 10'sd117;
          nan_next[i]   = (e4 == 4'hF) && (code[2:0] == 3'h7);
        end
      endcase
      lead_next[i] = 3'd0;
      for (int b = 1; b < 7; b++) begin
        if (sig_next[i][b])
          lead_next[i] = 3'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_format <= in_format;
    s1_raw    <= in_data;
    for (int i = 0; i < LANES; i++) begin
      s1_sign[i]  <= in_data[8*i+7];
      s1_sig[i]   <= sig_next[i];
      s1_scale[i] <= scale_next[i];
      s1_lead[i]  <= lead_next[i];
      s1_zero[i]  <= (sig_next[i] == 7'd0);
      s1_nan[i]   <= nan_next[i];
      s1_inf[i]   <= inf_next[i];
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2: exponent and normalized fraction
  // ----------------------------------------------------------------------

  logic [1:0]        s2_format;
  logic [127:0]      s2_raw;
  logic              s2_sign     [LANES];
  logic signed [9:0] s2_exponent [LANES];
  logic [6:0]        s2_fraction [LANES];
  logic [6:0]        s2_tiny     [LANES];
  logic              s2_zero     [LANES];
  logic              s2_nan      [LANES];
  logic              s2_inf      [LANES];

  always_ff @(posedge clk) begin
    s2_format <= s1_format;
    s2_raw    <= s1_raw;
    for (int i = 0; i < LANES; i++) begin
      s2_sign[i]     <= s1_sign[i];
      s2_exponent[i] <= s1_scale[i] + $signed({7'd0, s1_lead[i]});
      s2_fraction[i] <= s1_sig[i] << (3'd7 - s1_lead[i]);
      s2_tiny[i]     <= s1_sig[i] << (s1_scale[i][3:0] + 4'd6);
      s2_zero[i]     <= s1_zero[i];
      s2_nan[i]      <= s1_nan[i];
      s2_inf[i]      <= s1_inf[i];
    end
  end

  // ----------------------------------------------------------------------
  // Stage 3: assemble BF16
  // ----------------------------------------------------------------------

  logic [15:0] element_next [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (s2_nan[i])
        element_next[i] = {s2_sign[i], 8'hFF, 7'h40};
      else if (s2_inf[i])
        element_next[i] = {s2_sign[i], 8'hFF, 7'h00};
      else if (s2_zero[i])
        element_next[i] = {s2_sign[i], 15'd0};
      else if (s2_exponent[i] >= 10'sd1)
        element_next[i] = {s2_sign[i], s2_exponent[i][7:0], s2_fraction[i]};
      else
        // Only BFP8 reaches the BF16 subnormal range
        element_next[i] = {s2_sign[i], 8'h00, s2_tiny[i]};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (s2_format == FMT_BF16)
        out_beat[16*i+15 -: 16] <= s2_raw[16*i+15 -: 16];
      else
        out_beat[16*i+15 -: 16] <= element_next[i];
    end
  end

endmodule
