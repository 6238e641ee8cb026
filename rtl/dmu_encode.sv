// ----------------------------------------------------------------------
// dmu_encode.sv        BF16 to E4M3, E5M2 and BFP8 row encoder
// ----------------------------------------------------------------------

module dmu_encode
  import dmu_pkg::*;
(
  input  logic         clk,
  input  logic [1:0]   in_format,
  input  logic [255:0] in_elements,
  output logic [127:0] out_row,
  output logic [7:0]   out_exponent
);

  localparam int LANES = 16;

  // ----------------------------------------------------------------------
  // Stage 1: classify, partial group maximum
  // ----------------------------------------------------------------------

  logic [1:0] s1_format;
  logic       s1_sign      [LANES];
  logic [7:0] s1_exponent  [LANES];
  logic [7:0] s1_sig       [LANES];
  logic       s1_nan       [LANES];
  logic       s1_inf       [LANES];
  logic [7:0] s1_max       [4];

  logic [7:0] max_in [LANES];
  logic [7:0] max_pair [8];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (in_elements[16*i+14 -: 8] == 8'hFF)
        max_in[i] = 8'd254;
      else if (in_elements[16*i+14 -: 8] == 8'h00)
        max_in[i] = 8'd1;
      else
        max_in[i] = in_elements[16*i+14 -: 8];
    end
    for (int i = 0; i < 8; i++)
      max_pair[i] = (max_in[2*i] > max_in[2*i+1]) ? max_in[2*i] : max_in[2*i+1];
  end

  always_ff @(posedge clk) begin
    s1_format <= in_format;
    for (int i = 0; i < LANES; i++) begin
      s1_sign[i]     <= in_elements[16*i+15];
      s1_exponent[i] <= in_elements[16*i+14 -: 8];
      s1_sig[i]      <= {in_elements[16*i+14 -: 8] != 8'h00, in_elements[16*i+6 -: 7]};
      s1_nan[i]      <= (in_elements[16*i+14 -: 8] == 8'hFF) && (in_elements[16*i+6 -: 7] != 7'h00);
      s1_inf[i]      <= (in_elements[16*i+14 -: 8] == 8'hFF) && (in_elements[16*i+6 -: 7] == 7'h00);
    end
    for (int i = 0; i < 4; i++)
      s1_max[i] <= (max_pair[2*i] > max_pair[2*i+1]) ? max_pair[2*i] : max_pair[2*i+1];
  end

  // ----------------------------------------------------------------------
  // Stage 2: shared exponent, FP8 target exponent
  // ----------------------------------------------------------------------

  logic [1:0]        s2_format;
  logic              s2_sign     [LANES];
  logic [7:0]        s2_exponent [LANES];
  logic [7:0]        s2_sig      [LANES];
  logic              s2_nan      [LANES];
  logic              s2_inf      [LANES];
  logic signed [9:0] s2_target   [LANES];
  logic [7:0]        s2_shared;

  logic [7:0] max_low;
  logic [7:0] max_high;

  assign max_low  = (s1_max[0] > s1_max[1]) ? s1_max[0] : s1_max[1];
  assign max_high = (s1_max[2] > s1_max[3]) ? s1_max[2] : s1_max[3];

  always_ff @(posedge clk) begin
    s2_format <= s1_format;
    s2_shared <= (max_low > max_high) ? max_low : max_high;
    for (int i = 0; i < LANES; i++) begin
      s2_sign[i]     <= s1_sign[i];
      s2_exponent[i] <= s1_exponent[i];
      s2_sig[i]      <= s1_sig[i];
      s2_nan[i]      <= s1_nan[i];
      s2_inf[i]      <= s1_inf[i];
      // Biased target exponent: E4M3 bias 7, E5M2 bias 15
      if (s1_format == FMT_E5M2)
        s2_target[i] <= $signed({2'b00, s1_exponent[i]}) - 10'sd112;
      else
        s2_target[i] <= $signed({2'b00, s1_exponent[i]}) - 10'sd120;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 3: shift amount and exponent base
  // ----------------------------------------------------------------------

  logic [1:0] s3_format;
  logic       s3_sign     [LANES];
  logic [7:0] s3_sig      [LANES];
  logic [3:0] s3_shift    [LANES];
  logic [6:0] s3_base     [LANES];
  logic       s3_overflow [LANES];
  logic       s3_zero     [LANES];
  logic       s3_nan      [LANES];
  logic       s3_inf      [LANES];
  logic [7:0] s3_shared;

  logic [3:0] shift_next    [LANES];
  logic [6:0] base_next     [LANES];
  logic       overflow_next [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [7:0]        exponent_one;
      logic [8:0]        distance;
      logic signed [9:0] below;

      exponent_one = (s2_exponent[i] == 8'h00) ? 8'd1 : s2_exponent[i];
      distance     = {1'b0, s2_shared} - {1'b0, exponent_one} + 9'd1;
      shift_next[i]    = 4'd0;
      base_next[i]     = 7'd0;
      overflow_next[i] = 1'b0;
      below = 10'sd0;
      case (s2_format)
        FMT_BFP8: begin
          shift_next[i] = (distance > 9'd9) ? 4'd9 : distance[3:0];
        end
        FMT_E5M2: begin
          overflow_next[i] = (s2_target[i] > 10'sd30);
          if (s2_target[i] >= 10'sd1) begin
            shift_next[i] = 4'd5;
            base_next[i]  = {s2_target[i][4:0] - 5'd1, 2'b00};
          end else begin
            below = 10'sd6 - s2_target[i];
            shift_next[i] = (below > 10'sd9) ? 4'd9 : below[3:0];
          end
        end
        default: begin
          overflow_next[i] = (s2_target[i] > 10'sd15);
          if (s2_target[i] >= 10'sd1) begin
            shift_next[i] = 4'd4;
            base_next[i]  = {s2_target[i][3:0] - 4'd1, 3'b000};
          end else begin
            below = 10'sd5 - s2_target[i];
            shift_next[i] = (below > 10'sd9) ? 4'd9 : below[3:0];
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    s3_format <= s2_format;
    s3_shared <= s2_shared;
    for (int i = 0; i < LANES; i++) begin
      s3_sign[i]     <= s2_sign[i];
      s3_sig[i]      <= s2_sig[i];
      s3_shift[i]    <= shift_next[i];
      s3_base[i]     <= base_next[i];
      s3_overflow[i] <= overflow_next[i];
      s3_zero[i]     <= (s2_exponent[i] == 8'h00);
      s3_nan[i]      <= s2_nan[i];
      s3_inf[i]      <= s2_inf[i];
    end
  end

  // ----------------------------------------------------------------------
  // Stage 4: align and find the rounding increment
  // ----------------------------------------------------------------------

  logic [1:0] s4_format;
  logic       s4_sign     [LANES];
  logic [7:0] s4_aligned  [LANES];
  logic       s4_round    [LANES];
  logic [6:0] s4_base     [LANES];
  logic       s4_overflow [LANES];
  logic       s4_zero     [LANES];
  logic       s4_nan      [LANES];
  logic       s4_inf      [LANES];
  logic [7:0] s4_shared;

  logic [7:0] aligned_next [LANES];
  logic       round_next   [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [8:0] extended;
      logic [8:0] below_mask;
      logic       guard;
      logic       sticky;

      extended = {1'b0, s3_sig[i]};
      aligned_next[i] = s3_sig[i] >> s3_shift[i];
      guard  = 1'b0;
      if (s3_shift[i] != 4'd0)
        guard = |(extended & (9'd1 << (s3_shift[i] - 4'd1)));
      below_mask = (s3_shift[i] > 4'd1) ? ((9'd1 << (s3_shift[i] - 4'd1)) - 9'd1) : 9'd0;
      sticky = |(extended & below_mask);
      // Round to nearest, ties to even
      round_next[i] = guard && (sticky || aligned_next[i][0]);
    end
  end

  always_ff @(posedge clk) begin
    s4_format <= s3_format;
    s4_shared <= s3_shared;
    for (int i = 0; i < LANES; i++) begin
      s4_sign[i]     <= s3_sign[i];
      s4_aligned[i]  <= aligned_next[i];
      s4_round[i]    <= round_next[i];
      s4_base[i]     <= s3_base[i];
      s4_overflow[i] <= s3_overflow[i];
      s4_zero[i]     <= s3_zero[i];
      s4_nan[i]      <= s3_nan[i];
      s4_inf[i]      <= s3_inf[i];
    end
  end

  // ----------------------------------------------------------------------
  // Stage 5: round, saturate, special values
  // ----------------------------------------------------------------------

  logic [7:0] code_next [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [7:0] field;
      logic [6:0] magnitude;

      field = {1'b0, s4_base[i]} + s4_aligned[i] + {7'd0, s4_round[i]};
      case (s4_format)
        FMT_BFP8: begin
          if (s4_nan[i] || s4_inf[i] || field[7])
            magnitude = 7'h7F;
          else
            magnitude = field[6:0];
        end
        FMT_E5M2: begin
          if (s4_nan[i])
            magnitude = 7'h7F;
          else if (s4_inf[i] || s4_overflow[i] || field >= 8'h7C)
            magnitude = 7'h7B;
          else if (s4_zero[i])
            magnitude = 7'h00;
          else
            magnitude = field[6:0];
        end
        default: begin
          if (s4_nan[i])
            magnitude = 7'h7F;
          else if (s4_inf[i] || s4_overflow[i] || field >= 8'h7F)
            magnitude = 7'h7E;
          else if (s4_zero[i])
            magnitude = 7'h00;
          else
            magnitude = field[6:0];
        end
      endcase
      code_next[i] = {s4_sign[i], magnitude};
    end
  end

  always_ff @(posedge clk) begin
    out_exponent <= s4_shared;
    for (int i = 0; i < LANES; i++)
      out_row[8*i+7 -: 8] <= code_next[i];
  end

endmodule
