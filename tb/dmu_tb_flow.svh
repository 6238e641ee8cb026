// ----------------------------------------------------------------------
// dmu_tb_flow.svh      Bench steps: buffers, jobs, tiles, waits
// ----------------------------------------------------------------------

  typedef struct packed {
    int         buffer;
    tile_t      tile;
    logic [1:0] format;
    logic       layout;
  } stored_t;

  // What the buffers hold, oldest tile first, as the bench wrote it.
  stored_t stored [$];
  int      job_count = 0;

  function automatic void remember(int buffer, tile_t tile, logic [1:0] format, logic layout);
    stored.push_back('{buffer: buffer, tile: tile, format: format, layout: layout});
  endfunction

  function automatic logic recall(int buffer, output stored_t entry);
    foreach (stored[i])
      if (stored[i].buffer == buffer) begin
        entry = stored[i];
        stored.delete(i);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic void forget(int buffer);
    for (int i = stored.size() - 1; i >= 0; i--)
      if (stored[i].buffer == buffer)
        stored.delete(i);
  endfunction

  // ----------------------------------------------------------------------
  // Start and verdict
  // ----------------------------------------------------------------------

  // Outputs are judged only once every domain's reset has reached its
  // ports, because gate simulation starts from a random state.
  task automatic start_bench();
    fork
      u_clocks.power_on_reset();
      begin
        u_clocks.ring_cycles(8);
        judge = 1'b1;
        if (u_noc.link_up)
          fail("noc: link up in core reset");
      end
    join
    fork
      u_clocks.ring_cycles(RING_RESET_EDGES + 1);
      wait_link_up(CORE_RESET_EDGES + 4);
    join
  endtask

  task automatic finish_bench();
    u_clocks.core_cycles(20);
    if (u_unpack.expected.size() > 0)
      fail($sformatf("end: %0d unpack beats never arrived", u_unpack.expected.size()));
    if (u_pack.pending() > 0)
      fail($sformatf("end: %0d pack beats never taken", u_pack.pending()));
    if (u_noc.drain_expected.size() > 0)
      fail($sformatf("end: %0d drain flits never arrived", u_noc.drain_expected.size()));
    if (checks == 0)
      fail("end: the run checked nothing");
    $display("dmu_tb: %0d checks passed, %0d failed, %0.0f ns", checks, failures, $realtime);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic wait_link_up(int limit);
    int waited;
    waited = 0;
    while (!u_noc.link_up && waited < limit) begin
      u_clocks.core_cycles(1);
      waited++;
    end
    if (!u_noc.link_up)
      fail($sformatf("noc: link not up %0d cycles after the router went active", limit));
  endtask

  // ----------------------------------------------------------------------
  // Tiles
  // ----------------------------------------------------------------------

  // Ordinary values spread over the exponents where the 8-bit formats
  // round, saturate and go subnormal.
  function automatic bf16_t random_value(int low_exponent, int high_exponent);
    bf16_t value;
    value[15]   = 1'($urandom_range(1));
    value[14:7] = 8'($urandom_range(high_exponent, low_exponent));
    value[6:0]  = 7'($urandom);
    return value;
  endfunction

  // Loops over a tile's elements run flat over 1024 passes, so that the
  // bench's Verilator build compiles the body once.
  function automatic tile_t random_tile(logic [1:0] format);
    /*verilator no_inline_task*/
    tile_t tile;
    for (int n = 0; n < 1024; n++)
      case (format)
        FMT_BF16: tile[n / 32][n % 32] = 16'($urandom);
        FMT_E4M3: tile[n / 32][n % 32] = random_value(116, 136);
        FMT_E5M2: tile[n / 32][n % 32] = random_value(108, 144);
        default:  tile[n / 32][n % 32] = random_value(118, 128);
      endcase
    return tile;
  endfunction

  // Element (r, c) of a numbered tile holds 32r + c, which names itself in
  // a failure message.
  function automatic tile_t numbered_tile(int offset);
    /*verilator no_inline_task*/
    tile_t tile;
    for (int n = 0; n < 1024; n++)
      tile[n / 32][n % 32] = 16'(offset + n);
    return tile;
  endfunction

  // ----------------------------------------------------------------------
  // Buffers and jobs
  // ----------------------------------------------------------------------

  task automatic setup_buffer(int buffer, int base, int size);
    u_ring.write(buf_cfg_addr(buffer), buf_cfg_value(base, size));
    forget(buffer);
  endtask

  task automatic write_job(logic [11:0] address, logic [31:0] desc,
                           input logic [2:0] expect_status = RING_OK);
    job_count++;
    u_ring.write(address, desc, expect_status);
  endtask

  // The model's functions are called only from these wrappers, each kept
  // out of line, because the simulator would otherwise compile a copy of a
  // whole-tile conversion at every call.
  function automatic stream_t pack_stream(tile_t tile);
    /*verilator no_inline_task*/
    return tile_to_stream(tile);
  endfunction

  function automatic tile_t stream_tile(stream_t stream);
    /*verilator no_inline_task*/
    return stream_to_tile(stream);
  endfunction

  function automatic tile_t transposed(logic [1:0] mode, tile_t tile);
    /*verilator no_inline_task*/
    return transpose_tile(mode, tile);
  endfunction

  function automatic slice_rows_t encode_lane(logic [1:0] format, logic layout, lane_beats_t beats);
    /*verilator no_inline_task*/
    return encode_slice(format, layout, beats);
  endfunction

  function automatic lane_beats_t decode_lane(logic [1:0] format, logic layout, slice_rows_t rows);
    /*verilator no_inline_task*/
    return decode_slice(format, layout, rows);
  endfunction

  function automatic tile_rows_t stored_rows(logic [1:0] format, logic layout, tile_t tile);
    /*verilator no_inline_task*/
    tile_rows_t rows;
    stream_t    stream;
    stream = pack_stream(tile);
    for (int s = 0; s < NUM_SLICES; s++)
      rows[s] = encode_lane(format, layout, stream_lane(stream, s));
    return rows;
  endfunction

  function automatic tile_flits_t row_flits(logic [1:0] format, tile_rows_t rows);
    /*verilator no_inline_task*/
    return tile_to_flits(format, rows);
  endfunction

  function automatic tile_flits_t stored_flits(logic [1:0] format, logic layout, tile_t tile);
    /*verilator no_inline_task*/
    return row_flits(format, stored_rows(format, layout, tile));
  endfunction

  // What an unpack job sends for stored rows: the rows decoded in the job's
  // format and layout, then transposed.
  function automatic stream_t expected_from_rows(tile_rows_t rows, logic [1:0] format, logic layout,
                                                 logic [1:0] transpose);
    /*verilator no_inline_task*/
    tile_lanes_t lanes;
    for (int s = 0; s < NUM_SLICES; s++)
      lanes[s] = decode_lane(format, layout, rows[s]);
    return pack_stream(transposed(transpose, stream_tile(lanes_to_stream(lanes))));
  endfunction

  function automatic stream_t expected_unpack(stored_t entry, logic [1:0] format, logic layout,
                                              logic [1:0] transpose);
    /*verilator no_inline_task*/
    return expected_from_rows(stored_rows(entry.format, entry.layout, entry.tile), format, layout, transpose);
  endfunction

  task automatic pack_tiles(int buffer, logic [1:0] format, logic layout, tile_t tiles [$]);
    foreach (tiles[i])
      remember(buffer, tiles[i], format, layout);
    pack_job(buffer, format, layout, tiles);
  endtask

  // A pack job for tiles already remembered, so that an unpack job can be
  // queued ahead of the data that it waits for.
  task automatic pack_job(int buffer, logic [1:0] format, logic layout, tile_t tiles [$]);
    write_job(REG_PACK_JOB, job_desc(buffer, format, layout, XPOSE_NONE, tiles.size()));
    foreach (tiles[i])
      u_pack.push_stream(pack_stream(tiles[i]));
  endtask

  function automatic void remember_tiles(int buffer, logic [1:0] format, logic layout, tile_t tiles [$]);
    foreach (tiles[i])
      remember(buffer, tiles[i], format, layout);
  endfunction

  task automatic pack_random(int buffer, logic [1:0] format, logic layout, int count);
    tile_t tiles [$];
    repeat (count)
      tiles.push_back(random_tile(format));
    pack_tiles(buffer, format, layout, tiles);
  endtask

  // Expectations go in before the job, so that no beat can beat them.
  task automatic unpack_tiles(int buffer, logic [1:0] format, logic layout, logic [1:0] transpose,
                              int count, logic check = 1'b1);
    stored_t entry;
    int      job;
    job = job_count + 1;
    for (int i = 0; i < count; i++) begin
      if (!recall(buffer, entry)) begin
        fail($sformatf("bench: unpack of buffer %0d asks for more tiles than were written", buffer));
        break;
      end
      u_unpack.expect_stream(expected_unpack(entry, format, layout, transpose), job, i, check);
    end
    write_job(REG_UNPACK_JOB, job_desc(buffer, format, layout, transpose, count));
  endtask

  task automatic fill_tiles(int buffer, logic [1:0] format, logic layout, tile_t tiles [$],
                            int tag = 'h5A);
    tile_flits_t flits;
    int          count;
    foreach (tiles[i]) begin
      flits = stored_flits(format, layout, tiles[i]);
      count = 4 * rows_per_tile(format);
      for (int k = 0; k < count; k++)
        u_noc.fill_queue.push_back('{header: fill_header(buffer, format, k == count - 1, tag),
                                     data:   flits[k]});
      remember(buffer, tiles[i], format, layout);
    end
  endtask

  task automatic fill_random(int buffer, logic [1:0] format, logic layout, int count);
    tile_t tiles [$];
    repeat (count)
      tiles.push_back(random_tile(format));
    fill_tiles(buffer, format, layout, tiles);
  endtask

  task automatic drain_tiles(int buffer, logic [1:0] format, int count, int tag);
    stored_t     entry;
    tile_flits_t flits;
    int          length;
    for (int i = 0; i < count; i++) begin
      if (!recall(buffer, entry))
        fail($sformatf("bench: drain of buffer %0d asks for more tiles than were written", buffer));
      flits  = stored_flits(entry.format, entry.layout, entry.tile);
      length = 4 * rows_per_tile(format);
      for (int k = 0; k < length; k++)
        u_noc.drain_expected.push_back('{header: {8'(tag), k == length - 1, format, 5'(buffer)},
                                         data:   flits[k]});
    end
    write_job(REG_DRAIN_JOB, job_desc(buffer, format, LAYOUT_FACE, XPOSE_NONE, count, tag));
  endtask

  // ----------------------------------------------------------------------
  // Waits
  // ----------------------------------------------------------------------

  function automatic logic traffic_done();
    return u_unpack.expected.size() == 0 && u_pack.pending() == 0
        && u_noc.fill_queue.size() == 0 && !u_noc.noc_in_valid && u_noc.drain_expected.size() == 0;
  endfunction

  task automatic wait_traffic(string what, int limit);
    int waited;
    waited = 0;
    while (!traffic_done() && waited < limit) begin
      u_clocks.core_cycles(1);
      waited++;
    end
    if (!traffic_done())
      fail($sformatf("%s: traffic stuck after %0d cycles: %0d unpack beats, %0d pack beats, %0d fill flits, %0d drain flits left",
                     what, limit, u_unpack.expected.size(), u_pack.pending(),
                     u_noc.fill_queue.size(), u_noc.drain_expected.size()));
  endtask

  // ----------------------------------------------------------------------
  // Error register
  // ----------------------------------------------------------------------

  task automatic read_error(output logic [31:0] value);
    u_ring.read(REG_ERROR, value);
  endtask

  task automatic expect_error(int bit_index, string what);
    logic [31:0] value;
    read_error(value);
    if (value[bit_index] !== 1'b1)
      fail($sformatf("%s: ERROR reads 0x%08h, bit %0d not set", what, value, bit_index));
    else
      passed_check();
    u_ring.write(REG_ERROR, 32'(1) << bit_index);
    read_error(value);
    if (value[bit_index] !== 1'b0)
      fail($sformatf("%s: ERROR bit %0d still set after writing 1 to it (0x%08h)", what, bit_index, value));
  endtask

  task automatic expect_no_error(string what);
    logic [31:0] value;
    read_error(value);
    if (value !== '0)
      fail($sformatf("%s: ERROR reads 0x%08h, expected 0", what, value));
    else
      passed_check();
  endtask

  // ----------------------------------------------------------------------
  // Measurements
  // ----------------------------------------------------------------------

  // Steady state leaves out the first tile of a phase, which carries the
  // pipeline's start-up.
  function automatic real steady_period(longint times [$], int first, int count);
    /*verilator no_inline_task*/
    if (count < 3 || first + count > times.size())
      return -1.0;
    return real'(times[first + count - 1] - times[first + 1]) / real'(count - 2);
  endfunction

  function automatic string figure_text(real value);
    if (value == $floor(value))
      return $sformatf("%0d", int'(value));
    return $sformatf("%.2f", value);
  endfunction
