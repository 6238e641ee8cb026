// ----------------------------------------------------------------------
// ref_selftest.sv      Reference model against hand-typed values
// ----------------------------------------------------------------------

module ref_selftest;

  import dmu_pkg::*;
  import dmu_ref_pkg::*;

  int passed;
  int failed;

  task automatic check(string name, logic [127:0] got, logic [127:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %h, expected %h", name, got, expected);
    end
  endtask

  task automatic check_true(string name, logic condition);
    check(name, 128'(condition), 128'd1);
  endtask

  // ----------------------------------------------------------------------
  // Numbered data
  // ----------------------------------------------------------------------

  // Element (r, c) holds r * 32 + c, so a value names its own position
  function automatic tile_t numbered_tile();
    tile_t tile;
    for (int r = 0; r < 32; r++)
      for (int c = 0; c < 32; c++)
        tile[r][c] = 16'(r * 32 + c);
    return tile;
  endfunction

  // Element e of beat k decodes from E4M3 code 8k + e
  function automatic lane_beats_t e4m3_lane();
    lane_beats_t beats;
    for (int k = 0; k < 16; k++)
      for (int e = 0; e < 8; e++)
        beats[k][16*e +: 16] = e4m3_to_bf16(8'(8 * k + e));
    return beats;
  endfunction

  function automatic tile_rows_t rows_with_tile_rows(tile_rows_t rows, int count);
    for (int s = 0; s < 8; s++)
      for (int r = count; r < 16; r++)
        rows[s][r] = '0;
    return rows;
  endfunction

  // ----------------------------------------------------------------------
  // E4M3
  // ----------------------------------------------------------------------

  task automatic test_e4m3();
    check("e4m3 dec 0x7E = 448",          e4m3_to_bf16(8'h7E), 16'h43E0);
    check("e4m3 dec 0xFE = -448",         e4m3_to_bf16(8'hFE), 16'hC3E0);
    check("e4m3 dec 0x38 = 1",            e4m3_to_bf16(8'h38), 16'h3F80);
    check("e4m3 dec 0x01 = 2^-9",         e4m3_to_bf16(8'h01), 16'h3B00);
    check("e4m3 dec 0x07 = 7*2^-9",       e4m3_to_bf16(8'h07), 16'h3C60);
    check("e4m3 dec 0x08 = 2^-6",         e4m3_to_bf16(8'h08), 16'h3C80);
    check("e4m3 dec 0x7F = NaN",          e4m3_to_bf16(8'h7F), 16'h7FC0);
    check("e4m3 dec 0xFF = -NaN",         e4m3_to_bf16(8'hFF), 16'hFFC0);
    check("e4m3 dec 0x80 = -0",           e4m3_to_bf16(8'h80), 16'h8000);
    check("e4m3 dec 0x00 = +0",           e4m3_to_bf16(8'h00), 16'h0000);

    check("e4m3 enc 448",                 bf16_to_e4m3(16'h43E0), 8'h7E);
    check("e4m3 enc 464 saturates",       bf16_to_e4m3(16'h43E8), 8'h7E);
    check("e4m3 enc 480 saturates",       bf16_to_e4m3(16'h43F0), 8'h7E);
    check("e4m3 enc 1000 saturates",      bf16_to_e4m3(16'h447A), 8'h7E);
    check("e4m3 enc -1000 saturates",     bf16_to_e4m3(16'hC47A), 8'hFE);
    check("e4m3 enc +inf",                bf16_to_e4m3(16'h7F80), 8'h7E);
    check("e4m3 enc -inf",                bf16_to_e4m3(16'hFF80), 8'hFE);
    check("e4m3 enc NaN",                 bf16_to_e4m3(16'h7FC1), 8'h7F);
    check("e4m3 enc -NaN",                bf16_to_e4m3(16'hFFC0), 8'hFF);
    check("e4m3 enc 1.0625 tie down",     bf16_to_e4m3(16'h3F88), 8'h38);
    check("e4m3 enc 1.1875 tie up",       bf16_to_e4m3(16'h3F98), 8'h3A);
    check("e4m3 enc 1.9375 carry",        bf16_to_e4m3(16'h3FF8), 8'h40);
    check("e4m3 enc 2^-10 tie to 0",      bf16_to_e4m3(16'h3A80), 8'h00);
    check("e4m3 enc -2^-10 tie to -0",    bf16_to_e4m3(16'hBA80), 8'h80);
    check("e4m3 enc 3*2^-11 up",          bf16_to_e4m3(16'h3AC0), 8'h01);
    check("e4m3 enc 3*2^-10 tie to 2",    bf16_to_e4m3(16'h3B40), 8'h02);
    check("e4m3 enc 7.5*2^-9 to normal",  bf16_to_e4m3(16'h3C70), 8'h08);
    check("e4m3 enc bf16 subnormal",      bf16_to_e4m3(16'h0001), 8'h00);
    check("e4m3 enc -bf16 subnormal",     bf16_to_e4m3(16'h8001), 8'h80);
  endtask

  // ----------------------------------------------------------------------
  // E5M2
  // ----------------------------------------------------------------------

  task automatic test_e5m2();
    check("e5m2 dec 0x7B = 57344",        e5m2_to_bf16(8'h7B), 16'h4760);
    check("e5m2 dec 0x3C = 1",            e5m2_to_bf16(8'h3C), 16'h3F80);
    check("e5m2 dec 0x01 = 2^-16",        e5m2_to_bf16(8'h01), 16'h3780);
    check("e5m2 dec 0x03 = 3*2^-16",      e5m2_to_bf16(8'h03), 16'h3840);
    check("e5m2 dec 0x04 = 2^-14",        e5m2_to_bf16(8'h04), 16'h3880);
    check("e5m2 dec 0x7C = inf",          e5m2_to_bf16(8'h7C), 16'h7F80);
    check("e5m2 dec 0xFC = -inf",         e5m2_to_bf16(8'hFC), 16'hFF80);
    check("e5m2 dec 0x7D = NaN",          e5m2_to_bf16(8'h7D), 16'h7FC0);
    check("e5m2 dec 0x7E = NaN",          e5m2_to_bf16(8'h7E), 16'h7FC0);
    check("e5m2 dec 0xFF = -NaN",         e5m2_to_bf16(8'hFF), 16'hFFC0);

    check("e5m2 enc 57344",               bf16_to_e5m2(16'h4760), 8'h7B);
    check("e5m2 enc 61440 saturates",     bf16_to_e5m2(16'h4770), 8'h7B);
    check("e5m2 enc 65536 saturates",     bf16_to_e5m2(16'h4780), 8'h7B);
    check("e5m2 enc +inf",                bf16_to_e5m2(16'h7F80), 8'h7B);
    check("e5m2 enc -inf",                bf16_to_e5m2(16'hFF80), 8'hFB);
    check("e5m2 enc NaN",                 bf16_to_e5m2(16'h7FC0), 8'h7F);
    check("e5m2 enc -NaN",                bf16_to_e5m2(16'hFF81), 8'hFF);
    check("e5m2 enc 1.125 tie down",      bf16_to_e5m2(16'h3F90), 8'h3C);
    check("e5m2 enc 1.375 tie up",        bf16_to_e5m2(16'h3FB0), 8'h3E);
    check("e5m2 enc 2^-17 tie to 0",      bf16_to_e5m2(16'h3700), 8'h00);
    check("e5m2 enc 2^-17 plus",          bf16_to_e5m2(16'h3701), 8'h01);
    check("e5m2 enc 3*2^-17 tie to 2",    bf16_to_e5m2(16'h37C0), 8'h02);
  endtask

  // Every code decodes and encodes back to itself, except infinity, which
  // saturates, and the E5M2 NaN codes, which come back as S.11111.11
  task automatic test_fp8_round_trip();
    int   mismatches;
    fp8_t expected;
    mismatches = 0;
    for (int code = 0; code < 256; code++)
      if (bf16_to_e4m3(e4m3_to_bf16(8'(code))) !== 8'(code))
        mismatches++;
    check("e4m3 all codes round trip", 128'(mismatches), 128'd0);

    mismatches = 0;
    for (int code = 0; code < 256; code++) begin
      expected = 8'(code);
      if (code[6:0] == 7'h7C)
        expected = 8'(code) - 8'd1;
      else if (code[6:0] > 7'h7C)
        expected = 8'(code) | 8'h03;
      if (bf16_to_e5m2(e5m2_to_bf16(8'(code))) !== expected)
        mismatches++;
    end
    check("e5m2 all codes round trip", 128'(mismatches), 128'd0);
  endtask

  // ----------------------------------------------------------------------
  // BFP8
  // ----------------------------------------------------------------------

  task automatic test_bfp8();
    group_t     group;
    logic [7:0] shared;

    // Largest exponent 127; element 0 rounds 127.5 up to 128 and saturates
    group = {16'hBFC0, 16'h0001, 16'h3FFD, 16'h3FFE, 16'h3F83, 16'h3F81, 16'h3CC0, 16'h3C80,
             16'h3C40, 16'h3C00, 16'h8000, 16'h0000, 16'h3F00, 16'hBF80, 16'h3F80, 16'h3FFF};
    shared = bfp8_shared_exponent(group);
    check("bfp8 shared exponent 127",     shared, 8'h7F);
    check("bfp8 enc 1.99 saturates",      bfp8_encode(group[0],  shared), 8'h7F);
    check("bfp8 enc 1.0",                 bfp8_encode(group[1],  shared), 8'h40);
    check("bfp8 enc -1.0",                bfp8_encode(group[2],  shared), 8'hC0);
    check("bfp8 enc 0.5",                 bfp8_encode(group[3],  shared), 8'h20);
    check("bfp8 enc +0",                  bfp8_encode(group[4],  shared), 8'h00);
    check("bfp8 enc -0",                  bfp8_encode(group[5],  shared), 8'h80);
    check("bfp8 enc 0.5 lsb tie to 0",    bfp8_encode(group[6],  shared), 8'h00);
    check("bfp8 enc 0.75 lsb up",         bfp8_encode(group[7],  shared), 8'h01);
    check("bfp8 enc 1 lsb",               bfp8_encode(group[8],  shared), 8'h01);
    check("bfp8 enc 1.5 lsb tie to 2",    bfp8_encode(group[9],  shared), 8'h02);
    check("bfp8 enc 64.5 tie to 64",      bfp8_encode(group[10], shared), 8'h40);
    check("bfp8 enc 65.5 tie to 66",      bfp8_encode(group[11], shared), 8'h42);
    check("bfp8 enc 127",                 bfp8_encode(group[12], shared), 8'h7F);
    check("bfp8 enc 126.5 tie to 126",    bfp8_encode(group[13], shared), 8'h7E);
    check("bfp8 enc bf16 subnormal",      bfp8_encode(group[14], shared), 8'h00);
    check("bfp8 enc -1.5",                bfp8_encode(group[15], shared), 8'hE0);

    check("bfp8 dec 127",                 bfp8_decode(8'h7F, 8'h7F), 16'h3FFE);
    check("bfp8 dec 64",                  bfp8_decode(8'h40, 8'h7F), 16'h3F80);
    check("bfp8 dec -64",                 bfp8_decode(8'hC0, 8'h7F), 16'hBF80);
    check("bfp8 dec 32",                  bfp8_decode(8'h20, 8'h7F), 16'h3F00);
    check("bfp8 dec 1",                   bfp8_decode(8'h01, 8'h7F), 16'h3C80);
    check("bfp8 dec 2",                   bfp8_decode(8'h02, 8'h7F), 16'h3D00);
    check("bfp8 dec 66",                  bfp8_decode(8'h42, 8'h7F), 16'h3F84);
    check("bfp8 dec 126",                 bfp8_decode(8'h7E, 8'h7F), 16'h3FFC);
    check("bfp8 dec -96",                 bfp8_decode(8'hE0, 8'h7F), 16'hBFC0);
    check("bfp8 dec -0",                  bfp8_decode(8'h80, 8'h7F), 16'h8000);

    // Infinity and NaN count as exponent 254 and encode as 127 with sign
    group = '0;
    group[0] = 16'h7F80;
    group[1] = 16'hFF80;
    group[2] = 16'h7FC1;
    group[3] = 16'hFFC0;
    group[4] = 16'h7F7F;
    group[5] = 16'h7F00;
    shared = bfp8_shared_exponent(group);
    check("bfp8 shared exponent inf",     shared, 8'hFE);
    check("bfp8 enc +inf",                bfp8_encode(group[0], shared), 8'h7F);
    check("bfp8 enc -inf",                bfp8_encode(group[1], shared), 8'hFF);
    check("bfp8 enc NaN",                 bfp8_encode(group[2], shared), 8'h7F);
    check("bfp8 enc -NaN",                bfp8_encode(group[3], shared), 8'hFF);
    check("bfp8 enc max finite",          bfp8_encode(group[4], shared), 8'h7F);
    check("bfp8 enc 2^127",               bfp8_encode(group[5], shared), 8'h40);
    check("bfp8 dec 64 at 254",           bfp8_decode(8'h40, 8'hFE), 16'h7F00);
    check("bfp8 dec 127 at 254",          bfp8_decode(8'h7F, 8'hFE), 16'h7F7E);

    // A group of zeros and subnormals has shared exponent 1
    group = '0;
    group[0] = 16'h0040;
    group[1] = 16'h0001;
    group[2] = 16'h0003;
    group[3] = 16'h0080;
    shared = bfp8_shared_exponent(group);
    check("bfp8 shared exponent 1",       shared, 8'h01);
    check("bfp8 enc 2^-127",              bfp8_encode(group[0], shared), 8'h20);
    check("bfp8 enc 2^-133 tie to 0",     bfp8_encode(group[1], shared), 8'h00);
    check("bfp8 enc 3*2^-133 tie to 2",   bfp8_encode(group[2], shared), 8'h02);
    check("bfp8 enc 2^-126",              bfp8_encode(group[3], shared), 8'h40);
    check("bfp8 dec 32 at 1 subnormal",   bfp8_decode(8'h20, 8'h01), 16'h0040);
    check("bfp8 dec 2 at 1 subnormal",    bfp8_decode(8'h02, 8'h01), 16'h0004);
    check("bfp8 dec 64 at 1 normal",      bfp8_decode(8'h40, 8'h01), 16'h0080);
  endtask

  // ----------------------------------------------------------------------
  // Bank rows
  // ----------------------------------------------------------------------

  task automatic test_rows();
    lane_beats_t beats;
    slice_rows_t rows;
    group_t      group;

    for (int k = 0; k < 16; k++)
      for (int e = 0; e < 8; e++)
        beats[k][16*e +: 16] = 16'(16 * k + e);
    rows = encode_slice(FMT_BF16, LAYOUT_FACE, beats);
    check("bf16 face row 9",              rows[9], 128'h0097_0096_0095_0094_0093_0092_0091_0090);
    check_true("bf16 face decode", decode_slice(FMT_BF16, LAYOUT_FACE, rows) === beats);
    rows = encode_slice(FMT_BF16, LAYOUT_ROW, beats);
    check("bf16 row-major row 2",         rows[2], 128'h0017_0016_0015_0014_0013_0012_0011_0010);
    check("bf16 row-major row 3",         rows[3], 128'h0097_0096_0095_0094_0093_0092_0091_0090);
    check("bf16 row-major row 15",        rows[15], 128'h00F7_00F6_00F5_00F4_00F3_00F2_00F1_00F0);
    check_true("bf16 row-major decode", decode_slice(FMT_BF16, LAYOUT_ROW, rows) === beats);

    beats = e4m3_lane();
    rows = encode_slice(FMT_E4M3, LAYOUT_FACE, beats);
    check("e4m3 face row 0",              rows[0], 128'h0F0E0D0C0B0A09080706050403020100);
    check("e4m3 face row 7",              rows[7], 128'h7F7E7D7C7B7A79787776757473727170);
    check("e4m3 face row 8 unused",       rows[8], 128'h0);
    check_true("e4m3 face decode", decode_slice(FMT_E4M3, LAYOUT_FACE, rows) === beats);
    rows = encode_slice(FMT_E4M3, LAYOUT_ROW, beats);
    check("e4m3 row-major row 0",         rows[0], 128'h47464544434241400706050403020100);
    check("e4m3 row-major row 7",         rows[7], 128'h7F7E7D7C7B7A79783F3E3D3C3B3A3938);
    check_true("e4m3 row-major decode", decode_slice(FMT_E4M3, LAYOUT_ROW, rows) === beats);

    // E5M2 codes 0x00-0x7B with the same numbering
    for (int k = 0; k < 16; k++)
      for (int e = 0; e < 8; e++)
        beats[k][16*e +: 16] = e5m2_to_bf16(8'((8 * k + e) % 124));
    rows = encode_slice(FMT_E5M2, LAYOUT_ROW, beats);
    check("e5m2 row-major row 1",         rows[1], 128'h4F4E4D4C4B4A49480F0E0D0C0B0A0908);
    check_true("e5m2 row-major decode", decode_slice(FMT_E5M2, LAYOUT_ROW, rows) === beats);

    // BFP8: group 0 of the face layout is beats 0 and 1, of the row-major
    // layout beats 0 and 8
    group = {16'hBFC0, 16'h0001, 16'h3FFD, 16'h3FFE, 16'h3F83, 16'h3F81, 16'h3CC0, 16'h3C80,
             16'h3C40, 16'h3C00, 16'h8000, 16'h0000, 16'h3F00, 16'hBF80, 16'h3F80, 16'h3FFF};
    beats = '0;
    beats[0] = group[7:0];
    beats[1] = group[15:8];
    for (int e = 0; e < 8; e++)
      beats[5][16*e +: 16] = 16'h4000;
    rows = encode_slice(FMT_BFP8, LAYOUT_FACE, beats);
    check("bfp8 face row 0",              rows[0], 128'hE0_00_7E_7F_42_40_02_01_01_00_80_00_20_C0_40_7F);
    check("bfp8 face row 2",              rows[2], 128'h40404040404040400000000000000000);
    check("bfp8 face exponent row",       rows[8], 128'h0000000000000000_01_01_01_01_01_80_01_7F);
    rows = encode_slice(FMT_BFP8, LAYOUT_ROW, beats);
    check("bfp8 row-major row 0",         rows[0], 128'h0000000000000000_01_00_80_00_20_C0_40_7F);
    check("bfp8 row-major row 1",         rows[1], 128'h0000000000000000_E0_00_7E_7F_42_40_02_01);
    check("bfp8 row-major row 5",         rows[5], 128'h00000000000000004040404040404040);
    check("bfp8 row-major exponent row",  rows[8], 128'h0000000000000000_01_01_80_01_01_01_7F_7F);
    beats = decode_slice(FMT_BFP8, LAYOUT_ROW, rows);
    check("bfp8 row-major decode beat 0", beats[0], 128'h3C80_0000_8000_0000_3F00_BF80_3F80_3FFE);
    check("bfp8 row-major decode beat 5", beats[5], 128'h4000_4000_4000_4000_4000_4000_4000_4000);
  endtask

  // ----------------------------------------------------------------------
  // Stream map and transposes
  // ----------------------------------------------------------------------

  task automatic test_stream();
    tile_t   tile;
    stream_t stream;
    stream_t face;

    tile = numbered_tile();
    stream = unpack_stream(XPOSE_NONE, tile);
    check("none lane 0 beat 0",           stream[0][127:0],   128'h0007_0006_0005_0004_0003_0002_0001_0000);
    check("none lane 4 beat 0",           stream[0][639:512], 128'h000F_000E_000D_000C_000B_000A_0009_0008);
    check("none lane 0 beat 8",           stream[8][127:0],   128'h010F_010E_010D_010C_010B_010A_0109_0108);
    check("none lane 4 beat 8",           stream[8][639:512], 128'h0107_0106_0105_0104_0103_0102_0101_0100);
    check("none lane 1 beat 0 e0",        stream[0][143:128], 16'h0010);
    check("none lane 2 beat 0 e0",        stream[0][271:256], 16'h0200);
    check("none lane 7 beat 15 e7",       stream[15][1023:1008], 16'h03F7);
    check("stream row of beat 3 lane 6",  stream_row(3, 6), 32'd19);
    check("stream column of lane 6 b3 e2", stream_column(3, 6, 2), 32'd10);
    check_true("stream to tile inverse", stream_to_tile(stream) === tile);

    face = unpack_stream(XPOSE_FACE, tile);
    check("face lane 0 beat 1",           face[1][127:0],     128'h00E1_00C1_00A1_0081_0061_0041_0021_0001);
    check("face lane 4 beat 0",           face[0][639:512],   128'h01E0_01C0_01A0_0180_0160_0140_0120_0100);
    check("face lane 4 beat 8 e1",        face[8][543:528],   16'h0028);
    check("face lane 1 beat 0 e1",        face[0][159:144],   16'h0030);
    check("face lane 0 beat 8",           face[8][127:0],     128'h01E8_01C8_01A8_0188_0168_0148_0128_0108);

    stream = unpack_stream(XPOSE_FULL, tile);
    check("full lane 1 beat 0 e1",        stream[0][159:144], 16'h0220);
    check("full lane 2 beat 0 e1",        stream[0][287:272], 16'h0030);
    check("full lane 5 beat 0 e0",        stream[0][655:640], 16'h0300);
    for (int s = 0; s < 8; s++)
      check_true($sformatf("full lane %0d from face lane", s),
                 stream_lane(stream, s) === stream_lane(face, (s % 4 == 1 || s % 4 == 2) ? s ^ 3 : s));
    check_true("full twice is none", transpose_tile(XPOSE_FULL, transpose_tile(XPOSE_FULL, tile)) === tile);
    check_true("face twice is none", transpose_tile(XPOSE_FACE, transpose_tile(XPOSE_FACE, tile)) === tile);
  endtask

  // ----------------------------------------------------------------------
  // Whole tiles and NoC flits
  // ----------------------------------------------------------------------

  task automatic test_tiles();
    tile_t       tile;
    tile_rows_t  rows;
    tile_flits_t flits;

    tile = numbered_tile();
    rows = encode_tile(FMT_BF16, LAYOUT_ROW, tile);
    check("tile row-major slice 5 row 1", rows[5][1], 128'h0107_0106_0105_0104_0103_0102_0101_0100 + {8{16'h0010}});
    check_true("tile bf16 face round trip", decode_tile(FMT_BF16, LAYOUT_FACE, encode_tile(FMT_BF16, LAYOUT_FACE, tile)) === tile);
    check_true("tile bf16 row round trip", decode_tile(FMT_BF16, LAYOUT_ROW, rows) === tile);
    check_true("pack rows of stream", pack_rows(FMT_BF16, LAYOUT_ROW, tile_to_stream(tile)) === rows);

    for (int s = 0; s < 8; s++)
      for (int r = 0; r < 16; r++)
        rows[s][r] = {16'(s), 16'(r), 96'h0};
    check("flit 0 pair",                  flit_pair(0), 32'd0);
    check("flit 6 pair",                  flit_pair(6), 32'd2);
    check("flit 6 row",                   flit_row(6), 32'd1);
    flits = tile_to_flits(FMT_BFP8, rows);
    check("flit 0 low",                   flits[0][127:0],   {16'd0, 16'd0, 96'h0});
    check("flit 0 high",                  flits[0][255:128], {16'd4, 16'd0, 96'h0});
    check("flit 5 low",                   flits[5][127:0],   {16'd1, 16'd1, 96'h0});
    check("flit 5 high",                  flits[5][255:128], {16'd5, 16'd1, 96'h0});
    check("flit 35 high",                 flits[35][255:128], {16'd7, 16'd8, 96'h0});
    check("flit 36 unused",               flits[36][127:0],  128'h0);
    check_true("flits to rows", flits_to_rows(FMT_BFP8, flits) === rows_with_tile_rows(rows, 9));
    check("rows per tile bfp8",           rows_per_tile(FMT_BFP8), 32'd9);
  endtask

  initial begin
    passed = 0;
    failed = 0;
    test_e4m3();
    test_e5m2();
    test_fp8_round_trip();
    test_bfp8();
    test_rows();
    test_stream();
    test_tiles();
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
