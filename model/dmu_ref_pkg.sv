// ----------------------------------------------------------------------
// dmu_ref_pkg.sv       Reference model for the bench's expected data
// ----------------------------------------------------------------------

package dmu_ref_pkg;

  import dmu_pkg::*;

  // ----------------------------------------------------------------------
  // Types
  // ----------------------------------------------------------------------

  typedef logic [15:0]                 bf16_t;
  typedef logic [7:0]                  fp8_t;
  typedef logic [127:0]                row_t;
  typedef logic [255:0]                flit_t;
  typedef logic [1023:0]               beat_t;
  typedef logic [15:0][15:0]           group_t;       // [element]
  typedef logic [31:0][31:0][15:0]     tile_t;        // [row][column]
  typedef logic [15:0][1023:0]         stream_t;      // [beat]
  typedef logic [15:0][127:0]          lane_beats_t;  // [beat], one slice
  typedef logic [15:0][127:0]          slice_rows_t;  // [bank row of the tile]
  typedef logic [7:0][15:0][127:0]     tile_rows_t;   // [slice][bank row]
  typedef logic [7:0][15:0][127:0]     tile_lanes_t;  // [slice][beat]
  typedef logic [63:0][255:0]          tile_flits_t;  // [flit]

  localparam bf16_t BF16_QNAN = 16'h7FC0;
  localparam bf16_t BF16_INF  = 16'h7F80;
  localparam fp8_t  E4M3_MAX  = 8'h7E;
  localparam fp8_t  E5M2_MAX  = 8'h7B;
  localparam fp8_t  FP8_NAN   = 8'h7F;

  // ----------------------------------------------------------------------
  // Field access
  // ----------------------------------------------------------------------

  function automatic int rows_per_tile(logic [1:0] format);
    case (format)
      FMT_BF16: return ROWS_BF16;
      FMT_BFP8: return ROWS_BFP8;
      default:  return ROWS_FP8;
    endcase
  endfunction

  function automatic int msb_index(int value);
    int position;
    position = -1;
    for (int i = 0; i < 31; i++)
      if (value >= (1 << i))
        position = i;
    return position;
  endfunction

  // Right shift with round to nearest, ties to even
  function automatic int shift_rne(int value, int shift);
    int kept;
    int rest;
    int half;
    if (shift <= 0)
      return value << (-shift);
    if (shift > 20)
      return 0;
    kept = value >> shift;
    rest = value & ((1 << shift) - 1);
    half = 1 << (shift - 1);
    if (rest > half || (rest == half && kept[0]))
      kept = kept + 1;
    return kept;
  endfunction

  // ----------------------------------------------------------------------
  // FP8 decode
  // ----------------------------------------------------------------------

  // Small subnormal and normal FP8 values land in BF16 normals, so every
  // decode is exact.
  function automatic bf16_t fp8_magnitude_to_bf16(int mantissa, int exponent_field,
                                                  int mantissa_bits, int bias);
    int significand;
    int position;
    int biased;
    if (exponent_field == 0) begin
      if (mantissa == 0)
        return 16'h0000;
      position = msb_index(mantissa);
      biased   = position + 1 - bias - mantissa_bits + 127;
      return bf16_t'((biased << 7) | (((mantissa - (1 << position)) << (7 - position)) & 32'h7F));
    end
    significand = mantissa << (7 - mantissa_bits);
    biased      = exponent_field - bias + 127;
    return bf16_t'((biased << 7) | significand);
  endfunction

  function automatic bf16_t e4m3_to_bf16(fp8_t code);
    bf16_t sign;
    sign = bf16_t'(code[7]) << 15;
    if (code[6:0] == 7'h7F)
      return BF16_QNAN | sign;
    return fp8_magnitude_to_bf16(int'(code[2:0]), int'(code[6:3]), 3, 7) | sign;
  endfunction

  function automatic bf16_t e5m2_to_bf16(fp8_t code);
    bf16_t sign;
    sign = bf16_t'(code[7]) << 15;
    if (code[6:2] == 5'h1F)
      return (code[1:0] == 2'b00 ? BF16_INF : BF16_QNAN) | sign;
    return fp8_magnitude_to_bf16(int'(code[1:0]), int'(code[6:2]), 2, 15) | sign;
  endfunction

  // ----------------------------------------------------------------------
  // FP8 encode
  // ----------------------------------------------------------------------

  // The result is built as exponent field times 2^mantissa_bits plus a
  // significand that includes its implicit bit, so a rounding carry moves
  // into the exponent by itself.
  function automatic fp8_t bf16_to_fp8(bf16_t value, int mantissa_bits, int bias, fp8_t max_code);
    fp8_t sign;
    int   exponent;
    int   significand;
    int   unbiased;
    int   quantum;
    int   rounded;
    int   code;
    sign     = fp8_t'(value[15]) << 7;
    exponent = int'(value[14:7]);
    if (exponent == 255)
      return (value[6:0] == 0 ? max_code : FP8_NAN) | sign;

    significand = (exponent == 0) ? int'(value[6:0]) : (int'(value[6:0]) | 128);
    unbiased    = (exponent == 0) ? -126 : exponent - 127;
    if (unbiased < 1 - bias)
      quantum = 1 - bias - mantissa_bits;
    else
      quantum = unbiased - mantissa_bits;

    // value = significand * 2^(unbiased - 7), result unit = 2^quantum
    rounded = shift_rne(significand, quantum - unbiased + 7);
    if (unbiased < 1 - bias)
      code = rounded;
    else
      code = ((unbiased + bias - 1) << mantissa_bits) + rounded;
    if (code > int'(max_code))
      code = int'(max_code);
    return fp8_t'(code) | sign;
  endfunction

  function automatic fp8_t bf16_to_e4m3(bf16_t value);
    return bf16_to_fp8(value, 3, 7, E4M3_MAX);
  endfunction

  function automatic fp8_t bf16_to_e5m2(bf16_t value);
    return bf16_to_fp8(value, 2, 15, E5M2_MAX);
  endfunction

  function automatic fp8_t fp8_encode(logic [1:0] format, bf16_t value);
    return format == FMT_E5M2 ? bf16_to_e5m2(value) : bf16_to_e4m3(value);
  endfunction

  function automatic bf16_t fp8_decode(logic [1:0] format, fp8_t code);
    return format == FMT_E5M2 ? e5m2_to_bf16(code) : e4m3_to_bf16(code);
  endfunction

  // ----------------------------------------------------------------------
  // BFP8
  // ----------------------------------------------------------------------

  function automatic int bfp8_element_exponent(bf16_t value);
    int exponent;
    exponent = int'(value[14:7]);
    if (exponent == 0)
      return 1;
    if (exponent == 255)
      return 254;
    return exponent;
  endfunction

  function automatic logic [7:0] bfp8_shared_exponent(group_t group);
    int largest;
    int exponent;
    largest = 1;
    for (int i = 0; i < 16; i++) begin
      exponent = bfp8_element_exponent(group[i]);
      if (exponent > largest)
        largest = exponent;
    end
    return 8'(largest);
  endfunction

  function automatic fp8_t bfp8_encode(bf16_t value, logic [7:0] shared);
    fp8_t sign;
    int   exponent;
    int   significand;
    int   magnitude;
    sign     = fp8_t'(value[15]) << 7;
    exponent = int'(value[14:7]);
    if (exponent == 255)
      return 8'h7F | sign;
    significand = (exponent == 0) ? int'(value[6:0]) : (int'(value[6:0]) | 128);
    magnitude   = shift_rne(significand, int'(shared) - bfp8_element_exponent(value) + 1);
    if (magnitude > 127)
      magnitude = 127;
    return fp8_t'(magnitude) | sign;
  endfunction

  // value = m * 2^(shared - 133), which BF16 holds exactly down to its
  // subnormals
  function automatic bf16_t bfp8_decode(fp8_t code, logic [7:0] shared);
    bf16_t sign;
    int    magnitude;
    int    position;
    int    biased;
    sign      = bf16_t'(code[7]) << 15;
    magnitude = int'(code[6:0]);
    if (magnitude == 0)
      return sign;
    position = msb_index(magnitude);
    biased   = position + int'(shared) - 6;
    if (biased >= 1)
      return sign | bf16_t'((biased << 7) | (((magnitude - (1 << position)) << (7 - position)) & 32'h7F));
    return sign | bf16_t'(magnitude << int'(shared));
  endfunction

  // ----------------------------------------------------------------------
  // Bank rows of one slice's share
  // ----------------------------------------------------------------------

  // Face layout keeps stream beat order, row-major layout keeps block row
  // order. The 8-bit formats put two beats in a row: beats 2j and 2j+1 in
  // face layout, beats i and i+8 in row-major layout.
  function automatic int row_of_beat(logic [1:0] format, logic layout, int beat);
    if (format == FMT_BF16)
      return (layout == LAYOUT_FACE) ? beat : 2 * (beat % 8) + beat / 8;
    return (layout == LAYOUT_FACE) ? beat / 2 : beat % 8;
  endfunction

  function automatic int half_of_beat(logic [1:0] format, logic layout, int beat);
    if (format == FMT_BF16)
      return 0;
    return (layout == LAYOUT_FACE) ? beat % 2 : beat / 8;
  endfunction

  // Loops over elements run flat over more than 64 passes, so that the
  // bench's Verilator build compiles each conversion once. That build
  // unrolls shorter loops and inlines every call, so nested loops would
  // compile a conversion for every element.
  function automatic slice_rows_t encode_slice(logic [1:0] format, logic layout, lane_beats_t beats);
    slice_rows_t          rows;
    logic [7:0][15:0][15:0] groups;
    logic [7:0]           shared;
    int                   beat;
    int                   element;
    int                   row;
    int                   index;
    rows = '0;

    if (format == FMT_BF16) begin
      for (int k = 0; k < 16; k++)
        rows[row_of_beat(format, layout, k)] = beats[k];
      return rows;
    end

    // Groups of 16, one for each mantissa row
    for (int n = 0; n < 128; n++) begin
      beat    = n / 8;
      element = n % 8;
      groups[row_of_beat(format, layout, beat)][8 * half_of_beat(format, layout, beat) + element]
        = beats[beat][16*element +: 16];
    end

    // Shared exponent at the start of each group, then its elements
    for (int n = 0; n < 128; n++) begin
      row   = n / 16;
      index = n % 16;
      if (index == 0)
        shared = bfp8_shared_exponent(groups[row]);
      if (format == FMT_BFP8)
        rows[8][8*row +: 8] = shared;
      rows[row][8*index +: 8] = (format == FMT_BFP8) ? bfp8_encode(groups[row][index], shared)
                                                     : fp8_encode(format, groups[row][index]);
    end
    return rows;
  endfunction

  function automatic lane_beats_t decode_slice(logic [1:0] format, logic layout, slice_rows_t rows);
    lane_beats_t beats;
    int          beat;
    int          element;
    int          row;
    int          half;
    fp8_t        code;
    for (int n = 0; n < 128; n++) begin
      beat    = n / 8;
      element = n % 8;
      row     = row_of_beat(format, layout, beat);
      half    = half_of_beat(format, layout, beat);
      code    = rows[row][64*half + 8*element +: 8];
      case (format)
        FMT_BF16: beats[beat][16*element +: 16] = rows[row][16*element +: 16];
        FMT_BFP8: beats[beat][16*element +: 16] = bfp8_decode(code, rows[8][8*row +: 8]);
        default:  beats[beat][16*element +: 16] = fp8_decode(format, code);
      endcase
    end
    return beats;
  endfunction

  // ----------------------------------------------------------------------
  // Tile and stream map
  // ----------------------------------------------------------------------

  // Lane s carries face s % 4. Slices 0-3 hold quadrants Q00 then Q11,
  // slices 4-7 hold Q01 then Q10.
  function automatic int stream_row(int beat, int lane);
    return 16 * ((lane % 4) / 2) + beat;
  endfunction

  function automatic int stream_column(int beat, int lane, int element);
    int quadrant_column;
    if (lane < 4)
      quadrant_column = (beat < 8) ? 0 : 8;
    else
      quadrant_column = (beat < 8) ? 8 : 0;
    return 16 * ((lane % 4) % 2) + quadrant_column + element;
  endfunction

  function automatic stream_t tile_to_stream(tile_t tile);
    stream_t stream;
    int      beat;
    int      lane;
    int      element;
    for (int n = 0; n < 1024; n++) begin
      beat    = n / 64;
      lane    = (n / 8) % 8;
      element = n % 8;
      stream[beat][128*lane + 16*element +: 16] = tile[stream_row(beat, lane)][stream_column(beat, lane, element)];
    end
    return stream;
  endfunction

  function automatic tile_t stream_to_tile(stream_t stream);
    tile_t tile;
    int    beat;
    int    lane;
    int    element;
    for (int n = 0; n < 1024; n++) begin
      beat    = n / 64;
      lane    = (n / 8) % 8;
      element = n % 8;
      tile[stream_row(beat, lane)][stream_column(beat, lane, element)] = stream[beat][128*lane + 16*element +: 16];
    end
    return tile;
  endfunction

  function automatic lane_beats_t stream_lane(stream_t stream, int lane);
    lane_beats_t beats;
    for (int k = 0; k < 16; k++)
      beats[k] = stream[k][128*lane +: 128];
    return beats;
  endfunction

  function automatic stream_t lanes_to_stream(tile_lanes_t lanes);
    stream_t stream;
    for (int n = 0; n < 128; n++)
      stream[n / 8][128*(n % 8) +: 128] = lanes[n % 8][n / 8];
    return stream;
  endfunction

  // ----------------------------------------------------------------------
  // Whole tiles in the banks
  // ----------------------------------------------------------------------

  function automatic tile_rows_t encode_tile(logic [1:0] format, logic layout, tile_t tile);
    tile_rows_t rows;
    stream_t    stream;
    stream = tile_to_stream(tile);
    for (int s = 0; s < 8; s++)
      rows[s] = encode_slice(format, layout, stream_lane(stream, s));
    return rows;
  endfunction

  function automatic tile_t decode_tile(logic [1:0] format, logic layout, tile_rows_t rows);
    tile_lanes_t lanes;
    for (int s = 0; s < 8; s++)
      lanes[s] = decode_slice(format, layout, rows[s]);
    return stream_to_tile(lanes_to_stream(lanes));
  endfunction

  // Pack direction: the 16 beats taken from the pack stream, written as rows
  function automatic tile_rows_t pack_rows(logic [1:0] format, logic layout, stream_t stream);
    tile_rows_t rows;
    for (int s = 0; s < 8; s++)
      rows[s] = encode_slice(format, layout, stream_lane(stream, s));
    return rows;
  endfunction

  // ----------------------------------------------------------------------
  // Unpack transposes
  // ----------------------------------------------------------------------

  function automatic tile_t transpose_tile(logic [1:0] mode, tile_t tile);
    tile_t result;
    int    r;
    int    c;
    int    face_row;
    int    face_column;
    for (int n = 0; n < 1024; n++) begin
      r           = n / 32;
      c           = n % 32;
      face_row    = r - r % 16;
      face_column = c - c % 16;
      case (mode)
        XPOSE_FACE: result[r][c] = tile[face_row + c % 16][face_column + r % 16];
        XPOSE_FULL: result[r][c] = tile[c][r];
        default:    result[r][c] = tile[r][c];
      endcase
    end
    return result;
  endfunction

  function automatic stream_t unpack_stream(logic [1:0] mode, tile_t tile);
    return tile_to_stream(transpose_tile(mode, tile));
  endfunction

  // ----------------------------------------------------------------------
  // NoC flit order
  // ----------------------------------------------------------------------

  function automatic int flit_pair(int flit);
    return flit % 4;
  endfunction

  function automatic int flit_row(int flit);
    return flit / 4;
  endfunction

  function automatic flit_t tile_flit(tile_rows_t rows, int flit);
    return {rows[flit_pair(flit) + 4][flit_row(flit)], rows[flit_pair(flit)][flit_row(flit)]};
  endfunction

  function automatic tile_flits_t tile_to_flits(logic [1:0] format, tile_rows_t rows);
    tile_flits_t flits;
    flits = '0;
    for (int k = 0; k < 4 * rows_per_tile(format); k++)
      flits[k] = tile_flit(rows, k);
    return flits;
  endfunction

  function automatic tile_rows_t flits_to_rows(logic [1:0] format, tile_flits_t flits);
    tile_rows_t rows;
    for (int s = 0; s < 8; s++)
      rows[s] = '0;
    for (int k = 0; k < 4 * rows_per_tile(format); k++) begin
      rows[flit_pair(k)][flit_row(k)]     = flits[k][127:0];
      rows[flit_pair(k) + 4][flit_row(k)] = flits[k][255:128];
    end
    return rows;
  endfunction

  // ----------------------------------------------------------------------
  // Fill rows for an unknown buffer
  // ----------------------------------------------------------------------

  // Bit k of a drop mask stands for flit k of the tile, whose header names
  // a buffer of NUM_BUFFERS or more. Both rows of that flit are dropped and
  // their places keep what the buffer held before the fill.
  function automatic tile_rows_t fill_rows_kept(logic [1:0] format, tile_rows_t held, tile_rows_t filled,
                                                logic [63:0] dropped);
    tile_rows_t rows;
    int         pair;
    int         row;
    rows = held;
    for (int k = 0; k < 4 * rows_per_tile(format); k++) begin
      pair = flit_pair(k);
      row  = flit_row(k);
      if (!dropped[k]) begin
        rows[pair][row]     = filled[pair][row];
        rows[pair + 4][row] = filled[pair + 4][row];
      end
    end
    return rows;
  endfunction

  // A slice commits the tile's R rows when any of its rows names a known
  // buffer, and nothing when every row was dropped.
  function automatic int fill_rows_committed(logic [1:0] format, logic [63:0] dropped, int slice);
    for (int k = 0; k < 4 * rows_per_tile(format); k++)
      if (flit_pair(k) == slice % 4 && !dropped[k])
        return rows_per_tile(format);
    return 0;
  endfunction

  // Slices whose FILL_ROW flag the tile raises
  function automatic logic [7:0] fill_row_flags(logic [1:0] format, logic [63:0] dropped);
    logic [7:0] flags;
    flags = '0;
    for (int k = 0; k < 4 * rows_per_tile(format); k++)
      if (dropped[k]) begin
        flags[flit_pair(k)]     = 1'b1;
        flags[flit_pair(k) + 4] = 1'b1;
      end
    return flags;
  endfunction

endpackage
