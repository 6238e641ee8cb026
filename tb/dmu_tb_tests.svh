// ----------------------------------------------------------------------
// dmu_tb_tests.svh     The bench's runs, one task per +test
// ----------------------------------------------------------------------

  // ----------------------------------------------------------------------
  // Buffers
  // ----------------------------------------------------------------------

  // Four buffers of eight BF16 tiles fill a slice's 512 rows. The numbers
  // reach the top of the configured range.
  function automatic int buffer_number(int index);
    case (index)
      0:       return NUM_BUFFERS - 1;
      1:       return 0;
      2:       return NUM_BUFFERS / 2;
      default: return 1 + index;
    endcase
  endfunction

  task automatic setup_quarters();
    for (int i = 0; i < 4; i++)
      setup_buffer(buffer_number(i), 128 * i, 128);
  endtask

  // ----------------------------------------------------------------------
  // workload
  // ----------------------------------------------------------------------

  task automatic report_period(string name, longint times [$], int first, int count, int target);
    real period;
    period = steady_period(times, first, count);
    if (period < 0.0)
      fail($sformatf("workload: too few tiles for %s", name));
    else if (period > real'(target))
      fail($sformatf("workload: %s is %s cycles, target %0d", name, figure_text(period), target));
    else
      passed_check();
  endtask

  // Each stream alone, in every format and layout: eight tiles packed into
  // the buffer, then read back, at one tile in 16 cycles each way.
  task automatic alone_phase(int buffer);
    int    pack_first, unpack_first;
    string name;
    for (int format = FMT_BF16; format <= FMT_BFP8; format++)
      for (int layout = LAYOUT_FACE; layout <= LAYOUT_ROW; layout++) begin
        name       = $sformatf("%s %s layout", format_name(2'(format)), layout_name(1'(layout)));
        pack_first = u_pack.last_times.size();
        pack_random(buffer, 2'(format), 1'(layout), 8);
        wait_traffic($sformatf("workload pack alone, %s", name), 1000);
        unpack_first = u_unpack.last_times.size();
        unpack_tiles(buffer, 2'(format), 1'(layout), XPOSE_NONE, 8);
        wait_traffic($sformatf("workload unpack alone, %s", name), 1000);
        $display("workload: alone in %s, pack %s, unpack %s cycles a tile", name,
                 figure_text(steady_period(u_pack.last_times, pack_first, 8)),
                 figure_text(steady_period(u_unpack.last_times, unpack_first, 8)));
        report_period($sformatf("pack tile period alone (%s)", name), u_pack.last_times, pack_first, 8, 16);
        report_period($sformatf("unpack tile period alone (%s)", name), u_unpack.last_times, unpack_first,
                      8, 16);
      end
  endtask

  // Unpack and pack of eight tiles each at once, with NoC fill of three
  // tiles into a third buffer, and the slower stream's period.
  task automatic fill_phase(int from, int to, int target, logic layout, output real period);
    int     unpack_first, pack_first;
    real    unpack_period, pack_period;
    longint fill_first;
    unpack_first = u_unpack.last_times.size();
    pack_first   = u_pack.last_times.size();
    fill_first   = u_noc.cycle;
    fill_random(target, FMT_BF16, layout, 3);
    unpack_tiles(from, FMT_BF16, layout, XPOSE_NONE, 8);
    pack_random(to, FMT_BF16, layout, 8);
    wait_traffic("workload with fill", 3000);
    unpack_period = steady_period(u_unpack.last_times, unpack_first, 8);
    pack_period   = steady_period(u_pack.last_times, pack_first, 8);
    period        = unpack_period > pack_period ? unpack_period : pack_period;
    $display("workload: with fill in the %s layout, unpack %s, pack %s cycles a tile", layout_name(layout),
             figure_text(unpack_period), figure_text(pack_period));
    report_period("unpack tile period with fill", u_unpack.last_times, unpack_first, 8, 20);
    report_period("pack tile period with fill", u_pack.last_times, pack_first, 8, 20);
    if (u_noc.fill_tile_times.size() > 0 && u_noc.fill_tile_times[$] - fill_first > 3 * 64 + 40)
      fail($sformatf("workload: NoC fill of three tiles took %0d cycles, not near full rate",
                     u_noc.fill_tile_times[$] - fill_first));
  endtask

  // Sixteen transposed tiles outlast the sixteen packed beside them, so
  // every pack tile meets the transpose's reads. The transpose is timed
  // over its first eight tiles, which leave while pack runs.
  task automatic xpose_pack_phase(logic read_layout, logic pack_layout, output real pack_period,
                                  output real xpose_period);
    int a, b, c, d;
    int unpack_first, pack_first;
    a = buffer_number(0);
    b = buffer_number(1);
    c = buffer_number(2);
    d = buffer_number(3);
    pack_random(a, FMT_BF16, read_layout, 8);
    pack_random(d, FMT_BF16, read_layout, 8);
    wait_traffic("workload transpose prefill", 2000);

    unpack_first = u_unpack.last_times.size();
    pack_first   = u_pack.last_times.size();
    unpack_tiles(a, FMT_BF16, read_layout, XPOSE_FULL, 8);
    unpack_tiles(d, FMT_BF16, read_layout, XPOSE_FULL, 8);
    pack_random(b, FMT_BF16, pack_layout, 8);
    pack_random(c, FMT_BF16, pack_layout, 8);
    wait_traffic("workload pack beside transpose", 4000);
    pack_period  = steady_period(u_pack.last_times, pack_first, 16);
    xpose_period = steady_period(u_unpack.last_times, unpack_first, 8);
    $display("workload: transpose in the %s layout, pack in the %s layout: pack %s, transpose %s cycles a tile",
             layout_name(read_layout), layout_name(pack_layout), figure_text(pack_period),
             figure_text(xpose_period));
    report_period("pack tile period beside transpose", u_pack.last_times, pack_first, 16, 16);
    report_period("transpose tile period beside pack", u_unpack.last_times, unpack_first, 8, 32);

    unpack_tiles(b, FMT_BF16, pack_layout, XPOSE_NONE, 8);
    unpack_tiles(c, FMT_BF16, pack_layout, XPOSE_NONE, 8);
    wait_traffic("workload packed beside transpose", 3000);
  endtask

  // Pack beside a row-major full transpose and NoC fill into a third
  // buffer. The transpose's paced reads leave pack and fill enough slots on
  // both banks for pack to keep one tile in 16 cycles.
  task automatic xpose_fill_phase();
    int a, b, c;
    int pack_first;
    a = buffer_number(0);
    b = buffer_number(1);
    c = buffer_number(2);
    pack_random(a, FMT_BF16, LAYOUT_ROW, 8);
    wait_traffic("workload transpose and fill prefill", 2000);

    pack_first = u_pack.last_times.size();
    fill_random(c, FMT_BF16, LAYOUT_FACE, 3);
    unpack_tiles(a, FMT_BF16, LAYOUT_ROW, XPOSE_FULL, 8);
    pack_random(b, FMT_BF16, LAYOUT_FACE, 8);
    wait_traffic("workload pack beside transpose and fill", 4000);
    $display("workload: pack beside a row-major transpose and fill %s cycles a tile",
             figure_text(steady_period(u_pack.last_times, pack_first, 8)));
    report_period("pack tile period beside transpose and fill", u_pack.last_times, pack_first, 8, 16);

    unpack_tiles(b, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 8);
    unpack_tiles(c, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 3);
    wait_traffic("workload packed beside transpose and fill", 3000);
  endtask

  // ----------------------------------------------------------------------
  // workload cases of every stored format, layout and buffer use
  // ----------------------------------------------------------------------

  // Six tiles a case leave four steady periods after the first tile.
  localparam int CASE_TILES     = 6;
  localparam int CASE_FILL_ROWS = 104;

  typedef struct packed {
    logic [1:0] read_format;
    logic       read_layout;
    logic [1:0] write_format;
    logic       write_layout;
    logic       one_buffer;
    logic       with_fill;
  } stream_case_t;

  typedef stream_case_t case_list_t [$];

  // Fill buffers and what the fill has queued into each since it was last
  // configured
  int     case_fills [2];
  int     case_fill_bases [2];
  int     fill_rows [2];
  longint fill_free_cycle [2];
  int     fill_index;
  logic   fill_on = 1'b0;

  // Case k of a chain reads format k and writes format k + 1, so each case
  // unpacks the tiles that the case before it packed, and each of the 16
  // ordered pairs of formats comes once.
  function automatic logic [1:0] chain_format(int index);
    logic [1:0] order [16];
    order = '{FMT_BF16, FMT_BF16, FMT_E4M3, FMT_BF16, FMT_E5M2, FMT_BF16, FMT_BFP8, FMT_E4M3,
              FMT_E4M3, FMT_E5M2, FMT_E4M3, FMT_BFP8, FMT_E5M2, FMT_E5M2, FMT_BFP8, FMT_BFP8};
    return order[index % 16];
  endfunction

  function automatic case_list_t chain_cases(logic layout, logic one_buffer, logic with_fill);
    case_list_t cases;
    for (int k = 0; k < 16; k++)
      cases.push_back('{read_format: chain_format(k), read_layout: layout, write_format: chain_format(k + 1),
                        write_layout: layout, one_buffer: one_buffer, with_fill: with_fill});
    return cases;
  endfunction

  function automatic string case_name(stream_case_t c);
    string buffers;
    string fill;
    buffers = c.one_buffer ? "one buffer" : "two buffers";
    fill    = c.with_fill ? ", with fill" : "";
    return $sformatf("read %s %s, write %s %s, %s%s", format_name(c.read_format), layout_name(c.read_layout),
                     format_name(c.write_format), layout_name(c.write_layout), buffers, fill);
  endfunction

  // E4M3 tiles of NoC fill at the link's rate, into the two fill buffers in
  // turn. A full buffer is configured again 128 cycles after its last tile
  // was queued here, well after that tile's last commit.
  task automatic fill_process();
    while (fill_on) begin
      if (u_noc.fill_queue.size() < 32) begin
        if (fill_rows[fill_index] + 8 > CASE_FILL_ROWS) begin
          fill_free_cycle[fill_index] = u_noc.cycle + 128;
          fill_index = 1 - fill_index;
          if (fill_rows[fill_index] > 0)
            fail("workload: fill buffer not configured again before the fill came back to it");
          while (fill_rows[fill_index] > 0)
            u_clocks.core_cycles(1);
        end
        fill_random(case_fills[fill_index], FMT_E4M3, LAYOUT_FACE, 1);
        fill_rows[fill_index] += 8;
      end
      u_clocks.core_cycles(1);
    end
  endtask

  task automatic clear_fill_buffers();
    for (int i = 0; i < 2; i++)
      if (i != fill_index && fill_rows[i] > 0 && u_noc.cycle >= fill_free_cycle[i]) begin
        setup_buffer(case_fills[i], case_fill_bases[i], CASE_FILL_ROWS);
        fill_rows[i] = 0;
      end
  endtask

  // Expectations, jobs and pack beats of a case, which wait behind the
  // streams' limits until the case opens
  task automatic queue_case(stream_case_t c, int from, int to);
    unpack_tiles(from, c.read_format, c.read_layout, XPOSE_NONE, CASE_TILES);
    pack_random(to, c.write_format, c.write_layout, CASE_TILES);
  endtask

  // Every tile after the first takes exactly 16 cycles.
  function automatic logic settled(longint times [$], int first);
    for (int k = first + 2; k < first + CASE_TILES; k++)
      if (times[k] - times[k - 1] != 16)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_case(stream_case_t c, int unpack_first, int pack_first, real fill_rate,
                             output real period);
    string name;
    int    target;
    real   unpack_period, pack_period;
    name          = case_name(c);
    target        = c.with_fill ? 20 : 16;
    unpack_period = steady_period(u_unpack.last_times, unpack_first, CASE_TILES);
    pack_period   = steady_period(u_pack.last_times, pack_first, CASE_TILES);
    period        = unpack_period > pack_period ? unpack_period : pack_period;
    if (c.with_fill)
      $display("workload: %s: unpack %s, pack %s cycles a tile, fill %.2f flits a cycle", name,
               figure_text(unpack_period), figure_text(pack_period), fill_rate);
    else
      $display("workload: %s: unpack %s, pack %s cycles a tile", name, figure_text(unpack_period),
               figure_text(pack_period));
    report_period($sformatf("unpack tile period (%s)", name), u_unpack.last_times, unpack_first, CASE_TILES,
                  target);
    report_period($sformatf("pack tile period (%s)", name), u_pack.last_times, pack_first, CASE_TILES, target);
    if (c.with_fill && fill_rate < 0.95)
      fail($sformatf("workload: fill ran at %.2f flits a cycle beside %s", fill_rate, name));

    // Row-major BF16 streams settle after the first tile
    if (!c.with_fill && c.read_format == FMT_BF16 && c.write_format == FMT_BF16
        && c.read_layout == LAYOUT_ROW && c.write_layout == LAYOUT_ROW) begin
      if (!settled(u_unpack.last_times, unpack_first) || !settled(u_pack.last_times, pack_first))
        fail($sformatf("workload: %s: streams not settled at 16 cycles for every tile after the first",
                       name));
      else
        passed_check();
    end
  endtask

  // The cases run back to back. The streams are held between cases, so that
  // both start a case in the same cycle, and the next case's jobs and beats
  // are queued while a case runs.
  task automatic run_cases(case_list_t cases, int x, int y, inout real both_worst, inout real fill_worst);
    int     from [$];
    int     to [$];
    int     at;
    int     unpack_first, pack_first;
    int     window_flits;
    longint window_cycle;
    logic   window_open;
    real    fill_rate, period;

    at = x;
    foreach (cases[k]) begin
      from.push_back(at);
      if (!cases[k].one_buffer)
        at = at == x ? y : x;
      to.push_back(at);
    end

    @(negedge clk_core);
    u_unpack.take_limit = u_unpack.beats_received;
    u_pack.offer_limit  = u_pack.beats_offered;
    queue_case(cases[0], from[0], to[0]);
    foreach (cases[k]) begin
      // Fill across consecutive fill cases, and an idle link otherwise
      if (cases[k].with_fill && !fill_on) begin
        fill_on = 1'b1;
        fork
          fill_process();
        join_none
      end
      if (!cases[k].with_fill) begin
        fill_on = 1'b0;
        while (u_noc.fill_queue.size() > 0 || u_noc.noc_in_valid)
          u_clocks.core_cycles(1);
      end

      // Open both streams at one edge once the unpack has a beat
      while (unp_valid !== 1'b1)
        u_clocks.core_cycles(1);
      @(negedge clk_core);
      unpack_first = u_unpack.last_times.size();
      pack_first   = u_pack.last_times.size();
      u_unpack.take_limit += 16 * CASE_TILES;
      u_pack.offer_limit  += 16 * CASE_TILES;

      // The window opens from a process of its own while the next case is
      // queued. A fork-join here failed to compile in Verilator's split output.
      window_open = 1'b0;
      fork
        begin
          while (u_unpack.last_times.size() < unpack_first + 2 || u_pack.last_times.size() < pack_first + 2)
            u_clocks.core_cycles(1);
          window_flits = u_noc.flits_sent;
          window_cycle = u_noc.cycle;
          window_open  = 1'b1;
        end
      join_none
      if (k + 1 < cases.size()) begin
        clear_fill_buffers();
        queue_case(cases[k + 1], from[k + 1], to[k + 1]);
      end
      wait (window_open);
      while (u_unpack.beats_received < u_unpack.take_limit || u_pack.beats_accepted < u_pack.offer_limit)
        u_clocks.core_cycles(1);
      fill_rate = real'(u_noc.flits_sent - window_flits) / real'(u_noc.cycle - window_cycle);
      report_case(cases[k], unpack_first, pack_first, fill_rate, period);
      if (cases[k].with_fill)
        fill_worst = period > fill_worst ? period : fill_worst;
      else
        both_worst = period > both_worst ? period : both_worst;
    end

    fill_on = 1'b0;
    @(negedge clk_core);
    u_unpack.take_limit = 32'h7FFF_FFFF;
    u_pack.offer_limit  = 32'h7FFF_FFFF;
    unpack_tiles(at, cases[$].write_format, cases[$].write_layout, XPOSE_NONE, CASE_TILES);
    wait_traffic("workload after the cases", 1000);
  endtask

  // Row-major unpack and pack of twelve tiles at once, on buffers whose
  // rows start on the same bank. The unpacker waits behind a low
  // unp_ready, and unp_ready and pck_valid rise in one cycle, so both
  // streams start on one bank and must settle 8 cycles apart.
  task automatic row_major_phase();
    int    from, to;
    int    unpack_first, pack_first;
    real   unpack_period, pack_period;
    tile_t tiles [$];
    from = buffer_number(0);
    to   = buffer_number(1);
    setup_buffer(from, 0, 192);
    setup_buffer(to, 256, 192);
    pack_random(from, FMT_BF16, LAYOUT_ROW, 12);
    wait_traffic("workload row-major prefill", 2000);

    u_unpack.ready_percent = 0;
    unpack_first = u_unpack.last_times.size();
    pack_first   = u_pack.last_times.size();
    repeat (12)
      tiles.push_back(random_tile(FMT_BF16));
    remember_tiles(to, FMT_BF16, LAYOUT_ROW, tiles);
    unpack_tiles(from, FMT_BF16, LAYOUT_ROW, XPOSE_NONE, 12);
    write_job(REG_PACK_JOB, job_desc(to, FMT_BF16, LAYOUT_ROW, XPOSE_NONE, 12));
    u_clocks.core_cycles(40);
    u_unpack.ready_percent = 100;
    foreach (tiles[i])
      u_pack.push_stream(pack_stream(tiles[i]));
    wait_traffic("workload row-major streams", 2000);

    unpack_period = steady_period(u_unpack.last_times, unpack_first, 12);
    pack_period   = steady_period(u_pack.last_times, pack_first, 12);
    $display("workload: row-major at once, unpack %s, pack %s cycles a tile", figure_text(unpack_period),
             figure_text(pack_period));
    report_period("row-major unpack tile period", u_unpack.last_times, unpack_first, 12, 16);
    report_period("row-major pack tile period", u_pack.last_times, pack_first, 12, 16);
  endtask

  // Unpack behind pack in one buffer of four tiles, with E4M3 fill at the
  // link's rate into the rest of the rows throughout. The streams run ahead
  // of their steady rate while the fill starts, so the period is taken over
  // the last 24 of the 40 tiles.
  task automatic shared_fill_phase(logic layout, inout real fill_worst);
    int  shared, target;
    int     unpack_first, pack_first;
    int     window_flits;
    longint window_cycle;
    real    unpack_period, pack_period, fill_rate;
    shared = buffer_number(0);
    target = buffer_number(1);
    setup_buffer(shared, 0, 64);
    setup_buffer(target, 64, 448);
    unpack_first = u_unpack.last_times.size() + 15;
    pack_first   = u_pack.last_times.size() + 15;
    fill_random(target, FMT_E4M3, layout, 30);
    pack_random(shared, FMT_BF16, layout, 40);
    unpack_tiles(shared, FMT_BF16, layout, XPOSE_NONE, 40);
    wait (u_unpack.last_times.size() > unpack_first + 1);
    window_flits = u_noc.flits_sent;
    window_cycle = u_noc.cycle;
    wait (u_unpack.last_times.size() >= unpack_first + 25);
    fill_rate = real'(u_noc.flits_sent - window_flits) / real'(u_noc.cycle - window_cycle);
    if (u_noc.fill_queue.size() == 0)
      fail("workload: NoC fill ran out before the streams ended");
    else if (fill_rate < 0.95)
      fail($sformatf("workload: fill ran at %.2f flits a cycle beside one buffer", fill_rate));
    else
      passed_check();
    wait_traffic("workload one buffer with fill", 2000);

    unpack_period = steady_period(u_unpack.last_times, unpack_first, 25);
    pack_period   = steady_period(u_pack.last_times, pack_first, 25);
    $display("workload: one buffer with fill in the %s layout, unpack %s, pack %s cycles a tile, fill %.2f flits a cycle",
             layout_name(layout), figure_text(unpack_period), figure_text(pack_period), fill_rate);
    report_period("one-buffer unpack tile period with fill", u_unpack.last_times, unpack_first, 25, 20);
    report_period("one-buffer pack tile period with fill", u_pack.last_times, pack_first, 25, 20);
    fill_worst = unpack_period > fill_worst ? unpack_period : fill_worst;
    fill_worst = pack_period > fill_worst ? pack_period : fill_worst;
    forget(target);
  endtask

  task automatic test_workload();
    int  a, b, c, d;
    int  unpack_first, pack_first;
    real unpack_period, pack_period, period, face_period, row_period;
    real peak_start, peak_end;
    real xpose_period, pack_worst, xpose_worst;
    real both_worst, fill_worst;
    case_list_t cases;

    a = buffer_number(0);
    b = buffer_number(1);
    c = buffer_number(2);
    d = buffer_number(3);
    setup_quarters();

    // Prefill A, which also gives the rate of pack alone
    pack_first = u_pack.last_times.size();
    pack_random(a, FMT_BF16, LAYOUT_FACE, 8);
    wait_traffic("workload prefill", 2000);
    $display("workload: pack alone %s cycles a tile", figure_text(steady_period(u_pack.last_times, pack_first, 8)));

    // Both directions at once
    unpack_first = u_unpack.last_times.size();
    pack_first   = u_pack.last_times.size();
    unpack_tiles(a, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 8);
    pack_random(b, FMT_BF16, LAYOUT_FACE, 8);
    wait_traffic("workload both directions", 2000);
    unpack_period = steady_period(u_unpack.last_times, unpack_first, 8);
    pack_period   = steady_period(u_pack.last_times, pack_first, 8);
    period        = unpack_period > pack_period ? unpack_period : pack_period;
    both_worst    = period;
    $display("workload: unpack %s, pack %s cycles a tile", figure_text(unpack_period), figure_text(pack_period));
    report_period("unpack tile period", u_unpack.last_times, unpack_first, 8, 16);
    report_period("pack tile period", u_pack.last_times, pack_first, 8, 16);

    // Full transpose, with A and D refilled behind it
    unpack_first = u_unpack.last_times.size();
    unpack_tiles(b, FMT_BF16, LAYOUT_FACE, XPOSE_FULL, 8);
    pack_random(a, FMT_BF16, LAYOUT_FACE, 8);
    pack_random(d, FMT_BF16, LAYOUT_ROW, 8);
    wait_traffic("workload full transpose", 3000);
    period = steady_period(u_unpack.last_times, unpack_first, 8);
    $display("FIGURE xpose_tile_cycles %s", figure_text(period));
    report_period("full transpose tile period", u_unpack.last_times, unpack_first, 8, 32);

    // Both directions with NoC fill at full rate, in both layouts
    fill_phase(a, b, c, LAYOUT_FACE, face_period);
    wait_traffic("workload between fill phases", 500);
    fill_phase(d, a, c, LAYOUT_ROW, row_period);
    fill_worst = face_period > row_period ? face_period : row_period;

    // Peak: unpack with full transpose, pack and NoC fill together
    unpack_first = u_unpack.first_times.size();
    pack_first   = u_pack.last_times.size();
    unpack_tiles(a, FMT_BF16, LAYOUT_ROW, XPOSE_FULL, 8);
    pack_random(d, FMT_BF16, LAYOUT_FACE, 8);
    fill_random(c, FMT_BF16, LAYOUT_FACE, 2);
    wait (u_unpack.first_times.size() > unpack_first);
    peak_start = $realtime;
    $display("FIGURE peak_start_ns %0d", int'(peak_start));
    wait (u_pack.last_times.size() >= pack_first + 8 || u_noc.fill_queue.size() == 0);
    peak_end = $realtime;
    $display("FIGURE peak_end_ns %0d", int'(peak_end));
    wait_traffic("workload peak", 4000);

    // Remaining tiles
    unpack_tiles(c, FMT_BF16, LAYOUT_FACE, XPOSE_FACE, 3);
    unpack_tiles(c, FMT_BF16, LAYOUT_ROW, XPOSE_NONE, 3);
    unpack_tiles(c, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 2);
    wait_traffic("workload tail", 3000);

    // Face transpose at full rate while pack refills C
    unpack_first = u_unpack.last_times.size();
    unpack_tiles(b, FMT_BF16, LAYOUT_FACE, XPOSE_FACE, 8);
    pack_random(c, FMT_BF16, LAYOUT_FACE, 8);
    wait_traffic("workload face transpose", 3000);
    $display("workload: face transpose %s cycles a tile",
             figure_text(steady_period(u_unpack.last_times, unpack_first, 8)));
    report_period("face transpose tile period", u_unpack.last_times, unpack_first, 8, 16);
    unpack_tiles(c, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 8);
    unpack_tiles(d, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 8);
    wait_traffic("workload last tiles", 3000);

    // Pack beside a full transpose, for every pair of layouts
    pack_worst  = 0.0;
    xpose_worst = 0.0;
    for (int read_layout = 0; read_layout < 2; read_layout++)
      for (int pack_layout = 0; pack_layout < 2; pack_layout++) begin
        xpose_pack_phase(1'(read_layout), 1'(pack_layout), pack_period, xpose_period);
        pack_worst  = pack_period > pack_worst ? pack_period : pack_worst;
        xpose_worst = xpose_period > xpose_worst ? xpose_period : xpose_worst;
      end
    $display("FIGURE xpose_pack_tile_cycles %s", figure_text(pack_worst));
    $display("FIGURE xpose_beside_pack_tile_cycles %s", figure_text(xpose_worst));

    // Pack beside a full transpose and NoC fill
    xpose_fill_phase();

    // Row-major streams from one bank
    row_major_phase();

    // Both layouts on one buffer beside NoC fill into another
    shared_fill_phase(LAYOUT_ROW, fill_worst);
    shared_fill_phase(LAYOUT_FACE, fill_worst);

    // Each stream alone
    setup_quarters();
    alone_phase(a);
    expect_no_error("workload");

    // Every pair of stored formats in both layouts, on one buffer and on
    // two, without and with NoC fill. The two stream buffers start on rows
    // of either bank, and the one buffer holds both jobs' tiles whole.
    setup_buffer(a, 0, 2 * 16 * CASE_TILES);
    setup_buffer(b, 2 * 16 * CASE_TILES + 1, 16 * CASE_TILES);
    case_fills      = '{c, d};
    case_fill_bases = '{512 - 2 * CASE_FILL_ROWS, 512 - CASE_FILL_ROWS};
    for (int i = 0; i < 2; i++) begin
      setup_buffer(case_fills[i], case_fill_bases[i], CASE_FILL_ROWS);
      fill_rows[i] = 0;
    end
    fill_index = 0;
    pack_random(a, FMT_BF16, LAYOUT_FACE, CASE_TILES);
    wait_traffic("workload cases prefill", 1000);
    for (int layout = 0; layout < 2; layout++) begin
      if (layout == 1)
        cases.push_back('{read_format: FMT_BF16, read_layout: LAYOUT_FACE, write_format: FMT_BF16,
                          write_layout: LAYOUT_ROW, one_buffer: 1'b1, with_fill: 1'b0});
      cases = {cases, chain_cases(1'(layout), 1'b0, 1'b0), chain_cases(1'(layout), 1'b1, 1'b0),
               chain_cases(1'(layout), 1'b0, 1'b1), chain_cases(1'(layout), 1'b1, 1'b1)};
    end
    cases.push_back('{read_format: FMT_BF16, read_layout: LAYOUT_ROW, write_format: FMT_BF16,
                      write_layout: LAYOUT_FACE, one_buffer: 1'b1, with_fill: 1'b0});
    run_cases(cases, a, b, both_worst, fill_worst);
    wait_traffic("workload after the format cases", 1000);

    // Unpack reading each tile right behind pack on one buffer
    behind_phase(both_worst);
    $display("FIGURE tile_cycles %s", figure_text(both_worst));
    $display("FIGURE fill_tile_cycles %s", figure_text(fill_worst));
    expect_no_error("workload cases");
  endtask

  // ----------------------------------------------------------------------
  // workload: unpack right behind pack
  // ----------------------------------------------------------------------

  // BF16 unpack reading each tile as soon as pack commits it, on one buffer
  // and without NoC fill. The unpack job is queued ahead of the pack job, so
  // that it waits on the first commit.
  localparam int BEHIND_TILES = 12;

  function automatic string tile_gaps(longint times [$], int first);
    string text;
    text = "";
    for (int k = first + 1; k < first + BEHIND_TILES && k < times.size(); k++)
      text = {text, $sformatf(" %0d", times[k] - times[k - 1])};
    return text;
  endfunction

  task automatic behind_case(logic layout, int buffer_tiles, inout real worst);
    int    shared;
    int    unpack_first, pack_first;
    real   unpack_period, pack_period;
    string name;
    tile_t tiles [$];
    shared = buffer_number(0);
    name   = $sformatf("%s layout, buffer of %0d tiles", layout_name(layout), buffer_tiles);
    setup_buffer(shared, 0, 16 * buffer_tiles);

    unpack_first = u_unpack.last_times.size();
    pack_first   = u_pack.last_times.size();
    repeat (BEHIND_TILES)
      tiles.push_back(random_tile(FMT_BF16));
    remember_tiles(shared, FMT_BF16, layout, tiles);
    unpack_tiles(shared, FMT_BF16, layout, XPOSE_NONE, BEHIND_TILES);
    pack_job(shared, FMT_BF16, layout, tiles);
    wait_traffic($sformatf("workload behind pack, %s", name), 40 * BEHIND_TILES);

    unpack_period = steady_period(u_unpack.last_times, unpack_first, BEHIND_TILES);
    pack_period   = steady_period(u_pack.last_times, pack_first, BEHIND_TILES);
    $display("workload: behind pack, %s: unpack %s, pack %s cycles a tile", name, figure_text(unpack_period),
             figure_text(pack_period));
    $display("workload: behind pack, %s: unpack tile gaps%s, pack tile gaps%s", name,
             tile_gaps(u_unpack.last_times, unpack_first), tile_gaps(u_pack.last_times, pack_first));
    if (unpack_period < 0.0 || pack_period < 0.0)
      fail($sformatf("workload: behind pack, %s: too few tiles", name));
    else if (unpack_period > 16.0 || pack_period > 16.0)
      fail($sformatf("workload: behind pack, %s: unpack %s, pack %s cycles a tile, target 16", name,
                     figure_text(unpack_period), figure_text(pack_period)));
    else
      passed_check();
    worst = unpack_period > worst ? unpack_period : worst;
    worst = pack_period > worst ? pack_period : worst;
  endtask

  task automatic behind_phase(inout real worst);
    int  sizes [4] = '{4, 5, 8, 10};
    real behind_worst;
    behind_worst = 0.0;
    for (int layout = LAYOUT_FACE; layout <= LAYOUT_ROW; layout++)
      foreach (sizes[i])
        behind_case(1'(layout), sizes[i], behind_worst);
    $display("workload: behind pack, slowest stream %s cycles a tile", figure_text(behind_worst));
    worst = behind_worst > worst ? behind_worst : worst;
    expect_no_error("workload behind pack");
  endtask

  // ----------------------------------------------------------------------
  // formats
  // ----------------------------------------------------------------------

  // Each format's edge cases in BF16: ties to even, the largest values and
  // the first ones beyond, NaN, infinity, subnormals and, for BFP8, a
  // significand that rounds up into saturation.
  function automatic void edge_values(logic [1:0] format, ref bf16_t values [$]);
    values = '{16'h0000, 16'h8000, 16'h7F80, 16'hFF80, 16'h7FC0, 16'hFFC1, 16'h7F81,
               16'h0001, 16'h8001, 16'h007F, 16'h0080, 16'h7F7F, 16'hFF7F};
    case (format)
      FMT_E4M3: values = {values, 16'h43E0, 16'h43E8, 16'hC3E8, 16'h43F0, 16'h43F8, 16'h4400,
                          16'h3F88, 16'h3F98, 16'hBF98, 16'h3B00, 16'h3A80, 16'h3AC0,
                          16'h3C00, 16'h3C80, 16'h3C70, 16'h3BC0};
      FMT_E5M2: values = {values, 16'h4760, 16'h4770, 16'hC770, 16'h4780, 16'h3780, 16'h3700,
                          16'h3740, 16'h3F90, 16'h3FB0, 16'hBFB0, 16'h3880, 16'h3860};
      FMT_BFP8: values = {values, 16'h3FFF, 16'hBFFF, 16'h3FFE, 16'h3F80, 16'h3F02, 16'h3F06,
                          16'h3E81, 16'h3E83, 16'h3FFF, 16'h3FFD};
      default:  values = {values, 16'h3F80, 16'h4049, 16'hC2F7, 16'h0010};
    endcase
  endfunction

  function automatic tile_t edge_tile(logic [1:0] format);
    tile_t  tile;
    bf16_t  values [$];
    int     position;
    tile = random_tile(format);
    edge_values(format, values);
    foreach (values[i]) begin
      position = (i * 37 + 5) % 1024;
      tile[position / 32][position % 32] = values[i];
    end
    return tile;
  endfunction

  // For BFP8 the whole group matters, so one tile holds groups whose
  // largest element rounds up into saturation, with ties below it.
  function automatic tile_t bfp8_round_up_tile();
    tile_t tile;
    for (int n = 0; n < 1024; n++)
      case ((n / 32 + n % 32) % 4)
        0:       tile[n / 32][n % 32] = 16'h3FFF;
        1:       tile[n / 32][n % 32] = 16'hBF02;
        2:       tile[n / 32][n % 32] = 16'h3F06;
        default: tile[n / 32][n % 32] = 16'h3E81;
      endcase
    return tile;
  endfunction

  // Rows holding every 8-bit code four times over, so that decode meets
  // codes that no encode writes, such as E5M2 infinity. A BFP8 tile's
  // exponent row takes the extreme shared exponents.
  function automatic tile_rows_t every_code_rows(logic [1:0] format);
    tile_rows_t rows;
    int slice;
    rows = '0;
    for (int n = 0; n < 1024; n++) begin
      slice = n / 128;
      rows[slice][(n / 16) % 8][8*(n % 16) +: 8] = 8'(n + 37 * (slice / 2));
    end
    if (format == FMT_BFP8)
      for (int s = 0; s < NUM_SLICES; s++)
        rows[s][8][63:0] = {8'd255, 8'd254, 8'd160, 8'd134, 8'd133, 8'd127, 8'd1, 8'd0} ^ 64'(s);
    return rows;
  endfunction

  task automatic fill_and_unpack_rows(int buffer, logic [1:0] format, logic layout, tile_rows_t rows);
    tile_flits_t flits;
    int          count;
    flits = row_flits(format, rows);
    count = 4 * rows_per_tile(format);
    for (int k = 0; k < count; k++)
      u_noc.fill_queue.push_back('{header: fill_header(buffer, format, k == count - 1), data: flits[k]});
    u_unpack.expect_stream(expected_from_rows(rows, format, layout, XPOSE_NONE), job_count + 1, 0);
    write_job(REG_UNPACK_JOB, job_desc(buffer, format, layout, XPOSE_NONE, 1));
  endtask

  task automatic test_formats();
    int    buffer;
    tile_t tiles [$];
    for (int combination = 0; combination < 8; combination++) begin
      logic [1:0] format;
      logic       layout;
      format = 2'(combination / 2);
      layout = 1'(combination % 2);
      buffer = combination;
      setup_buffer(buffer, 64 * combination, 64);
      tiles = '{edge_tile(format), random_tile(format)};
      if (format == FMT_BFP8)
        tiles.push_back(bfp8_round_up_tile());
      $display("formats: %s %s layout", format_name(format), layout_name(layout));
      pack_tiles(buffer, format, layout, tiles);
      unpack_tiles(buffer, format, layout, XPOSE_NONE, tiles.size());
      if (combination % 2 == 1)
        wait_traffic($sformatf("formats %s", format_name(format)), 2000);
    end
    wait_traffic("formats", 2000);

    // A BFP8 tile and then a BF16 tile with no gap between their beats. Both
    // jobs are queued first, so the BF16 tile reaches the packer while the
    // encoder still holds the BFP8 rows and must wait for them.
    begin
      tile_t encoded;
      tile_t direct;
      encoded = random_tile(FMT_BFP8);
      direct  = random_tile(FMT_BF16);
      setup_buffer(0, 0, 64);
      remember(0, encoded, FMT_BFP8, LAYOUT_FACE);
      remember(0, direct, FMT_BF16, LAYOUT_ROW);
      write_job(REG_PACK_JOB, job_desc(0, FMT_BFP8, LAYOUT_FACE, XPOSE_NONE, 1));
      write_job(REG_PACK_JOB, job_desc(0, FMT_BF16, LAYOUT_ROW, XPOSE_NONE, 1));
      u_pack.push_stream(pack_stream(encoded));
      u_pack.push_stream(pack_stream(direct));
      unpack_tiles(0, FMT_BFP8, LAYOUT_FACE, XPOSE_NONE, 1);
      unpack_tiles(0, FMT_BF16, LAYOUT_ROW, XPOSE_NONE, 1);
      wait_traffic("formats BFP8 then BF16 without a gap", 1000);
    end

    // Every stored code of the 8-bit formats, written raw over the NoC
    for (int format = FMT_E4M3; format <= FMT_BFP8; format++) begin
      setup_buffer(format, 64 * format, 64);
      fill_and_unpack_rows(format, 2'(format), LAYOUT_FACE, every_code_rows(2'(format)));
      fill_and_unpack_rows(format, 2'(format), LAYOUT_ROW, every_code_rows(2'(format)));
    end
    wait_traffic("formats every code", 2000);
    expect_no_error("formats");
  endtask

  // ----------------------------------------------------------------------
  // transpose
  // ----------------------------------------------------------------------

  task automatic test_transpose();
    tile_t tiles [$];
    for (int combination = 0; combination < 8; combination++) begin
      logic [1:0] format;
      logic       layout;
      format = 2'(combination / 2);
      layout = 1'(combination % 2);
      setup_buffer(combination, 64 * combination, 64);
      tiles = '{random_tile(format), random_tile(format), random_tile(format)};
      $display("transpose: %s %s layout", format_name(format), layout_name(layout));
      pack_tiles(combination, format, layout, tiles);
      unpack_tiles(combination, format, layout, XPOSE_FACE, 2);
      unpack_tiles(combination, format, layout, XPOSE_FULL, 1);
      if (combination % 2 == 1)
        wait_traffic($sformatf("transpose %s", format_name(format)), 3000);
    end

    // Numbered tile, which names every misplaced element
    setup_buffer(0, 0, 64);
    tiles = '{numbered_tile(16'h3000), numbered_tile(16'h3400)};
    pack_tiles(0, FMT_BF16, LAYOUT_FACE, tiles);
    unpack_tiles(0, FMT_BF16, LAYOUT_FACE, XPOSE_FACE, 1);
    unpack_tiles(0, FMT_BF16, LAYOUT_FACE, XPOSE_FULL, 1);
    wait_traffic("transpose numbered", 2000);
    expect_no_error("transpose");

    // Full transpose with the unpack stream stopped long enough for every
    // crossbar FIFO to fill, so that each source waits on its credits
    setup_buffer(1, 64, 64);
    pack_random(1, FMT_BF16, LAYOUT_FACE, 3);
    wait_traffic("transpose stall prefill", 1000);
    unpack_tiles(1, FMT_BF16, LAYOUT_FACE, XPOSE_FULL, 3);
    wait (u_unpack.beats_received % 16 == 4);
    u_unpack.ready_percent = 0;
    u_clocks.core_cycles(200);
    u_unpack.ready_percent = 100;
    u_clocks.core_cycles(20);
    u_unpack.ready_percent = 0;
    u_clocks.core_cycles(150);
    u_unpack.ready_percent = 30;
    wait_traffic("transpose with the stream stalled", 2000);
    u_unpack.ready_percent = 100;
    expect_no_error("transpose with the stream stalled");
  endtask

  // ----------------------------------------------------------------------
  // noc
  // ----------------------------------------------------------------------

  task automatic wait_fill_credits(int count, int limit, string what);
    int waited;
    waited = 0;
    while (u_noc.fill_credits < count && waited < limit) begin
      u_clocks.core_cycles(1);
      waited++;
    end
    if (u_noc.fill_credits < count)
      fail($sformatf("%s: router holds %0d fill credits %0d cycles on, expected %0d",
                     what, u_noc.fill_credits, limit, count));
    else
      passed_check();
  endtask

  // One BF16 tile whose flits in the drop mask name an unknown buffer, and a
  // whole tile behind it on the same rows. The buffer holds exactly one
  // tile, so a dropped place still holds the row of the tile before.
  task automatic fill_drop_case(int buffer, int unknown, logic [63:0] dropped, logic layout,
                                inout tile_rows_t held, inout logic [7:0] flags, inout int written,
                                input string what);
    tile_rows_t  rows;
    tile_rows_t  kept;
    tile_flits_t flits;
    tile_t       next;
    logic [31:0] value;
    logic [31:0] expected;
    logic [7:0]  flags_now;
    int          committed;
    int          job;

    rows  = stored_rows(FMT_BF16, layout, random_tile(FMT_BF16));
    flits = row_flits(FMT_BF16, rows);
    kept  = fill_rows_kept(FMT_BF16, held, rows, dropped);
    for (int k = 0; k < 4 * ROWS_BF16; k++)
      u_noc.fill_queue.push_back('{header: fill_header(dropped[k] ? unknown : buffer, FMT_BF16,
                                                       k == 4 * ROWS_BF16 - 1),
                                   data:   flits[k]});
    wait_traffic(what, 400);
    u_clocks.core_cycles(20);

    // FILL_ROW in the pairs that dropped a row, and no other flag
    flags_now = fill_row_flags(FMT_BF16, dropped);
    flags     = flags | flags_now;
    expected  = {8'h00, flags, 4'h0, (flags != '0) ? 4'b0100 : 4'b0000, 8'h00};
    read_error(value);
    if (value !== expected)
      fail($sformatf("%s: ERROR 0x%08h, expected 0x%08h", what, value, expected));
    else
      passed_check();
    wait_fill_credits(NOC_FILL_DEPTH, 20, what);

    // Rows committed in the low slice of each pair that dropped a row. The
    // other slices show theirs through the two unpacks below.
    for (int s = 0; s < NUM_SLICES / 2; s++) begin
      if (!flags_now[s])
        continue;
      expected = 32'(written + fill_rows_committed(FMT_BF16, dropped, s));
      u_ring.read(buf_ptr_addr(buffer, s), value);
      if (value[9:0] !== expected[9:0] || value[25:16] !== 10'(written))
        fail($sformatf("%s: BUF_PTR[%0d][%0d] wr %0d rd %0d, expected %0d and %0d", what, buffer, s,
                       value[9:0], value[25:16], expected, written));
      else
        passed_check();
    end

    // The tile as the model keeps it, then a whole tile on the same rows
    committed = fill_rows_committed(FMT_BF16, dropped, 0);
    if (committed != 0) begin
      job = job_count + 1;
      u_unpack.expect_stream(expected_from_rows(kept, FMT_BF16, layout, XPOSE_NONE), job, 0);
      write_job(REG_UNPACK_JOB, job_desc(buffer, FMT_BF16, layout, XPOSE_NONE, 1));
    end
    next = random_tile(FMT_BF16);
    fill_tiles(buffer, FMT_BF16, layout, '{next});
    unpack_tiles(buffer, FMT_BF16, layout, XPOSE_NONE, 1);
    wait_traffic(what, 1500);
    written = written + committed + ROWS_BF16;
    held    = stored_rows(FMT_BF16, layout, next);
  endtask

  task automatic test_noc();
    int fill_buffer, drain_buffer, round_buffer, error_buffer, witness_buffer;
    tile_t tiles [$];

    fill_buffer    = buffer_number(0);
    drain_buffer   = buffer_number(1);
    round_buffer   = buffer_number(2);
    error_buffer   = buffer_number(3);
    witness_buffer = buffer_number(4);

    // Fill into buffers 1 to 11 while each one's pointers stand at 8 rows a
    // buffer number and buffer 0's at 0, so that a fill row placed by
    // another buffer's pointer lands on the wrong row
    for (int b = 1; b < 12 && b < NUM_BUFFERS; b++) begin
      setup_buffer(b, 32 * b, 32);
      pack_random(b, FMT_E4M3, LAYOUT_FACE, b);
      unpack_tiles(b, FMT_E4M3, LAYOUT_FACE, XPOSE_NONE, b);
      if (b % 3 == 0)
        wait_traffic("noc pointers apart", 1000);
    end
    wait_traffic("noc pointers apart", 1000);
    for (int b = 1; b < 12 && b < NUM_BUFFERS; b++)
      fill_random(b, FMT_BF16, b % 2 ? LAYOUT_ROW : LAYOUT_FACE, 1);
    for (int b = 1; b < 12 && b < NUM_BUFFERS; b++) begin
      if (b % 3 == 0)
        drain_tiles(b, FMT_BF16, 1, 8'h70 + b);
      else
        unpack_tiles(b, FMT_BF16, b % 2 ? LAYOUT_ROW : LAYOUT_FACE, XPOSE_NONE, 1);
      if (b % 4 == 0)
        wait_traffic("noc fill into eleven buffers", 2000);
    end
    wait_traffic("noc fill into eleven buffers", 2000);
    expect_no_error("noc fill into eleven buffers");

    setup_quarters();
    wait_fill_credits(NOC_FILL_DEPTH, 20, "noc start");

    // Fill, then unpack
    fill_random(fill_buffer, FMT_BF16, LAYOUT_FACE, 2);
    fill_random(fill_buffer, FMT_E4M3, LAYOUT_ROW, 1);
    fill_random(fill_buffer, FMT_BFP8, LAYOUT_FACE, 1);
    unpack_tiles(fill_buffer, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 2);
    unpack_tiles(fill_buffer, FMT_E4M3, LAYOUT_ROW, XPOSE_FACE, 1);
    unpack_tiles(fill_buffer, FMT_BFP8, LAYOUT_FACE, XPOSE_NONE, 1);
    wait_traffic("noc fill", 3000);

    // Pack, then drain against a slow router
    u_noc.drain_percent = 30;
    pack_random(drain_buffer, FMT_BFP8, LAYOUT_ROW, 2);
    drain_tiles(drain_buffer, FMT_BFP8, 2, 8'h3C);
    pack_random(drain_buffer, FMT_BF16, LAYOUT_FACE, 1);
    drain_tiles(drain_buffer, FMT_BF16, 1, 8'h3D);
    wait_traffic("noc drain", 4000);

    // Fill and drain round trip, with the fill throttled by its credits
    // while both streams keep the banks busy
    u_noc.drain_percent = 60;
    fill_random(round_buffer, FMT_E5M2, LAYOUT_FACE, 2);
    pack_random(fill_buffer, FMT_BF16, LAYOUT_FACE, 3);
    unpack_tiles(fill_buffer, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 3);
    wait_traffic("noc round trip fill", 3000);
    drain_tiles(round_buffer, FMT_E5M2, 2, 8'h77);
    wait_traffic("noc round trip drain", 3000);

    // Link down and up between fill tiles, in mid-traffic
    u_noc.drain_percent = 100;
    fill_random(round_buffer, FMT_BF16, LAYOUT_FACE, 1);
    pack_random(fill_buffer, FMT_BF16, LAYOUT_FACE, 4);
    unpack_tiles(fill_buffer, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 4);
    wait (u_noc.fill_queue.size() == 0 && !u_noc.noc_in_valid);
    u_clocks.core_cycles(2);
    u_noc.router_active = 1'b0;
    u_clocks.core_cycles(3);
    if (u_noc.link_up || u_noc.fill_credits != 0)
      fail($sformatf("noc: link still up or %0d credits held with the router inactive", u_noc.fill_credits));
    u_clocks.core_cycles(20);
    u_noc.router_active = 1'b1;
    wait_link_up(10);
    wait_fill_credits(NOC_FILL_DEPTH, NOC_FILL_DEPTH + 6, "noc link up again");
    fill_random(round_buffer, FMT_BF16, LAYOUT_FACE, 1);
    wait_traffic("noc after the link drop", 3000);
    unpack_tiles(round_buffer, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 2);
    wait_traffic("noc unpack after the link drop", 2000);

    // Drop in the middle of a drain: the flit at the dropping edge is lost
    pack_random(drain_buffer, FMT_BF16, LAYOUT_FACE, 2);
    drain_tiles(drain_buffer, FMT_BF16, 2, 8'h41);
    wait (u_noc.drain_received > 0 && u_noc.drain_expected.size() < 100);
    u_noc.router_active = 1'b0;
    u_clocks.core_cycles(12);
    u_noc.router_active = 1'b1;
    wait_traffic("noc drain across a link drop", 3000);
    $display("noc: %0d drain flits lost at the link drop", u_noc.drain_lost);
    expect_no_error("noc");

    // Drops of one and two edges in mid-drain, at several phases of the
    // drain. The router grants its free depth again after each, so a flit
    // that left before a new credit would overflow it.
    begin
      int lost;
      lost = u_noc.drain_lost;
      pack_random(drain_buffer, FMT_BF16, LAYOUT_FACE, 4);
      drain_tiles(drain_buffer, FMT_BF16, 4, 8'h43);
      for (int i = 0; i < 8; i++) begin
        wait (u_noc.drain_expected.size() < 240 - 24 * i);
        u_clocks.core_cycles(i / 2);
        u_noc.drop_link(1 + i % 2);
      end
      wait_traffic("noc drain across short link drops", 3000);
      $display("noc: %0d drain flits lost at eight short link drops", u_noc.drain_lost - lost);
      expect_no_error("noc short link drops");
    end

    // Drops between fill tiles with the fill queue backed up. The second
    // tile waits for room in a buffer of 10 or 11 rows, and the link drops
    // for four edges from 0 to 4 cycles after its last flit. Every flit
    // had counted, so both tiles unpack with their data.
    for (int rows = 10; rows <= 11; rows++)
      for (int delay = 0; delay <= 4; delay++) begin
        setup_buffer(error_buffer, 384, rows);
        fill_random(error_buffer, FMT_E4M3, LAYOUT_FACE, 2);
        wait (u_noc.fill_queue.size() == 0);
        u_clocks.core_cycles(delay);
        u_noc.drop_link(4);
        u_clocks.core_cycles(12);
        unpack_tiles(error_buffer, FMT_E4M3, LAYOUT_FACE, XPOSE_NONE, 2);
        wait_traffic($sformatf("noc fill of %0d rows, link drop %0d cycles after the tile", rows, delay), 1000);
        wait_fill_credits(NOC_FILL_DEPTH, 20, "noc fill credits after a drop between tiles");
      end

    // The same with the link down until the unpack has made room, up again
    // 10, 13 or 16 cycles after the first unpack beat, so that the queue
    // has drained in part at link-up and its credits come back split.
    for (int delay = 10; delay <= 16; delay += 3) begin
      int beats;
      setup_buffer(error_buffer, 384, 10);
      fill_random(error_buffer, FMT_E4M3, LAYOUT_FACE, 2);
      wait (u_noc.fill_queue.size() == 0);
      u_noc.drop_link(1000);
      beats = u_unpack.beats_received;
      unpack_tiles(error_buffer, FMT_E4M3, LAYOUT_FACE, XPOSE_NONE, 2);
      wait (u_unpack.beats_received > beats);
      u_clocks.core_cycles(delay);
      u_noc.drop_link(0);
      wait_traffic($sformatf("noc fill, link up %0d cycles after the unpack started", delay), 1000);
      wait_fill_credits(NOC_FILL_DEPTH, 20, "noc fill credits after a drop across the unpack");
    end
    expect_no_error("noc fill across drops between tiles");

    // A fill held by the router until the ring answers a BUF_CFG write to
    // its buffer lands at the new base in every slice. The old base's rows
    // belong to a second buffer, whose tile must come back unchanged.
    setup_buffer(witness_buffer, 256, 128);
    pack_random(witness_buffer, FMT_BF16, LAYOUT_FACE, 1);
    wait_traffic("noc tile at the old base", 500);
    u_noc.fill_percent = 0;
    fill_random(round_buffer, FMT_BF16, LAYOUT_FACE, 1);
    u_ring.write(buf_cfg_addr(round_buffer), buf_cfg_value(448, 64));
    u_noc.fill_percent = 100;
    unpack_tiles(round_buffer, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 1);
    unpack_tiles(witness_buffer, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 1);
    wait_traffic("noc fill started on the configuration's answer", 1000);
    expect_no_error("noc fill after a configuration");

    // Fill rows for an unknown buffer, each case in its own slice pair
    // because FILL_ROW stays set until reset: row 7 of pair 2, row 15 of
    // pair 3, row 0 of pair 1, and then a whole tile, whose 64 drops also
    // need every credit back. The last-bit case below leaves the slices in
    // mid-tile, so these come first.
    begin
      tile_rows_t held;
      logic [7:0] flags;
      int         written;
      held    = '0;
      flags   = '0;
      written = 0;
      setup_buffer(error_buffer, 384, ROWS_BF16);
      fill_drop_case(error_buffer, 0, '0, LAYOUT_FACE, held, flags, written, "noc fill before the drops");
      fill_drop_case(error_buffer, NUM_BUFFERS, 64'(1) << (4 * 7 + 2), LAYOUT_ROW, held, flags, written,
                     "noc fill dropping a middle row");
      fill_drop_case(error_buffer, 31, 64'(1) << 63, LAYOUT_FACE, held, flags, written,
                     "noc fill dropping the last row");
      fill_drop_case(error_buffer, NUM_BUFFERS + 1, 64'(1) << 1, LAYOUT_FACE, held, flags, written,
                     "noc fill dropping the first row");
      fill_drop_case(error_buffer, 31, '1, LAYOUT_ROW, held, flags, written,
                     "noc fill dropping a whole tile");
    end

    // Header last bit on flit 3 of a BF16 tile sets FILL_LAST
    begin
      tile_flits_t flits;
      flits = stored_flits(FMT_BF16, LAYOUT_FACE, random_tile(FMT_BF16));
      for (int k = 0; k < 4; k++)
        u_noc.fill_queue.push_back('{header: fill_header(error_buffer, FMT_BF16, k == 3), data: flits[k]});
      wait_traffic("noc last mismatch", 200);
      u_clocks.core_cycles(20);
      expect_error(ERR_FILL_LAST, "noc fill last mismatch");
      wait_fill_credits(NOC_FILL_DEPTH, 20, "noc after the mismatch");
    end

  endtask

  // ----------------------------------------------------------------------
  // backpressure
  // ----------------------------------------------------------------------

  task automatic check_pointers(int buffer, int wr, int rd, string what);
    logic [31:0] value;
    for (int s = 0; s < NUM_SLICES; s++) begin
      u_ring.read(buf_ptr_addr(buffer, s), value);
      if (value[9:0] !== 10'(wr) || value[25:16] !== 10'(rd))
        fail($sformatf("%s: BUF_PTR[%0d][%0d] wr %0d rd %0d, expected %0d and %0d",
                       what, buffer, s, value[9:0], value[25:16], wr, rd));
      else
        passed_check();
    end
  endtask

  // Every element of a labelled tile holds 16'h4000 plus the tile's number,
  // so any row of it that is read back names the tile.
  localparam int LABELLED_TILES = 12;

  function automatic tile_t labelled_tile(int number);
    /*verilator no_inline_task*/
    tile_t tile;
    for (int n = 0; n < 1024; n++)
      tile[n / 32][n % 32] = 16'h4000 + 16'(number);
    return tile;
  endfunction

  function automatic int tile_label(logic [15:0] element);
    return (element[15:8] == 8'h40 && element[7:0] < 8'(LABELLED_TILES)) ? int'(element[7:0]) : -1;
  endfunction

  // Rows of each labelled tile seen in each slice's lane of the unpack
  // stream and in each slice's half of the drain flits
  logic watch_labels = 1'b0;
  int   drain_flit_index;
  int   labelled_unpacked [NUM_SLICES][LABELLED_TILES];
  int   labelled_drained  [NUM_SLICES][LABELLED_TILES];
  int   unlabelled_rows;

  function automatic void count_row(logic drained, int slice, logic [15:0] element);
    int label;
    label = tile_label(element);
    if (label < 0)
      unlabelled_rows++;
    else if (drained)
      labelled_drained[slice][label]++;
    else
      labelled_unpacked[slice][label]++;
  endfunction

  always @(posedge clk_core) begin
    if (watch_labels) begin
      if (unp_valid === 1'b1 && unp_ready)
        for (int s = 0; s < NUM_SLICES; s++)
          count_row(1'b0, s, unp_data[128*s +: 16]);
      if (noc_in_active && noc_out_active === 1'b1 && noc_out_valid === 1'b1) begin
        count_row(1'b1, flit_pair(drain_flit_index), noc_out_data[15:0]);
        count_row(1'b1, flit_pair(drain_flit_index) + 4, noc_out_data[143:128]);
        drain_flit_index++;
      end
    end
  end

  // Pack and fill write three tiles each into one buffer of four
  // tiles at once, and one unpack job reads all six. Each writer claims
  // its rows from the slice's write head, so every tile commits without a
  // flag and nothing stalls. The data is undefined.
  task automatic two_writers(logic [1:0] format, int base, int delay);
    logic        fill_started;
    int          buffer;
    int          rows;
    string       what;
    buffer = buffer_number(1);
    rows   = rows_per_tile(format);
    what   = $sformatf("backpressure: %s pack and fill at base %0d, fill %0d cycles after the job",
                       format_name(format), base, delay);
    setup_buffer(buffer, base, 4 * rows);

    // The fill starts from a process of its own rather than a fork-join,
    // which Verilator's split output fails to compile in this task.
    fill_started = 1'b0;
    fork
      begin
        u_clocks.core_cycles(delay);
        fill_random(buffer, format, LAYOUT_FACE, 3);
        fill_started = 1'b1;
      end
    join_none
    pack_random(buffer, format, LAYOUT_FACE, 3);
    wait (fill_started);
    unpack_tiles(buffer, format, LAYOUT_FACE, XPOSE_NONE, 6, 1'b0);
    wait_traffic(what, 1500);
    u_clocks.core_cycles(20);
    check_pointers(buffer, 6 * rows, 6 * rows, what);
    u_ring.check_read(REG_JOB_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    expect_no_error(what);
  endtask

  // An unpack job of 8 tiles and a drain job of 4 read one buffer
  // of 12 labelled tiles at once. Each claims whole tiles from the slice's
  // read head, so in every slice each tile is read once, by one of the two.
  task automatic two_readers();
    int    buffer;
    int    unpacked;
    int    drained;
    tile_t tiles [$];
    buffer = buffer_number(2);
    setup_buffer(buffer, 64, 16 * LABELLED_TILES);
    for (int t = 0; t < LABELLED_TILES; t++)
      tiles.push_back(labelled_tile(t));
    fill_tiles(buffer, FMT_BF16, LAYOUT_FACE, tiles);
    wait_traffic("backpressure: fill of the labelled tiles", 2000);
    u_clocks.core_cycles(20);
    foreach (labelled_unpacked[s, t]) begin
      labelled_unpacked[s][t] = 0;
      labelled_drained[s][t]  = 0;
    end
    unlabelled_rows        = 0;
    drain_flit_index       = 0;
    watch_labels           = 1'b1;
    u_noc.drain_data_check = 1'b0;
    unpack_tiles(buffer, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 8, 1'b0);
    drain_tiles(buffer, FMT_BF16, 4, 'h3C);
    wait_traffic("backpressure: unpack and drain of one buffer", 2000);
    u_clocks.core_cycles(20);
    watch_labels           = 1'b0;
    u_noc.drain_data_check = 1'b1;
    if (unlabelled_rows != 0)
      fail($sformatf("backpressure: %0d rows read from one buffer carry no tile label", unlabelled_rows));
    for (int s = 0; s < NUM_SLICES; s++) begin
      string wrong;
      wrong = "";
      for (int t = 0; t < LABELLED_TILES; t++) begin
        unpacked = labelled_unpacked[s][t];
        drained  = labelled_drained[s][t];
        if (!((unpacked == 16 && drained == 0) || (unpacked == 0 && drained == 16)))
          wrong = {wrong, $sformatf(" tile %0d in %0d unpack and %0d drain rows;", t, unpacked, drained)};
      end
      if (wrong == "")
        passed_check();
      else
        fail($sformatf("backpressure: slice %0d reads each tile in 16 rows of one reader, not so for%s", s, wrong));
    end
    check_pointers(buffer, 16 * LABELLED_TILES, 16 * LABELLED_TILES, "backpressure: two readers");
    expect_no_error("backpressure: two readers");
  endtask

  task automatic test_backpressure();
    int          narrow, other, third, waiting;
    int          accepted;
    logic [31:0] value;
    tile_t       tiles [$];

    narrow   = buffer_number(0);
    other   = buffer_number(1);
    third   = buffer_number(2);
    waiting = buffer_number(3);
    setup_buffer(narrow, 0, 32);
    setup_buffer(other, 32, 96);
    setup_buffer(third, 128, 128);
    setup_buffer(waiting, 256, 256);
    u_unpack.ready_percent = 40;
    u_pack.valid_percent   = 60;

    // Pack stalls on a full buffer
    pack_random(narrow, FMT_BF16, LAYOUT_FACE, 4);
    u_clocks.core_cycles(300);
    accepted = u_pack.beats_accepted;
    u_clocks.core_cycles(100);
    if (u_pack.beats_accepted != accepted || accepted >= 64)
      fail($sformatf("backpressure: pack took %0d beats into a buffer of two tiles", u_pack.beats_accepted));
    else
      passed_check();
    check_pointers(narrow, 32, 0, "backpressure full");
    unpack_tiles(narrow, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 4);
    wait_traffic("backpressure full buffer", 3000);
    check_pointers(narrow, 64, 64, "backpressure drained");

    // Unpack waits on an empty buffer
    accepted = u_unpack.beats_received;
    tiles    = '{random_tile(FMT_BFP8), random_tile(FMT_BFP8)};
    remember_tiles(other, FMT_BFP8, LAYOUT_ROW, tiles);
    unpack_tiles(other, FMT_BFP8, LAYOUT_ROW, XPOSE_NONE, 2);
    u_clocks.core_cycles(200);
    if (u_unpack.beats_received != accepted)
      fail("backpressure: unpack sent beats from an empty buffer");
    else
      passed_check();
    pack_job(other, FMT_BFP8, LAYOUT_ROW, tiles);
    wait_traffic("backpressure empty buffer", 3000);

    // Several buffers and formats, unpacked in another order
    pack_random(narrow, FMT_E4M3, LAYOUT_FACE, 3);
    pack_random(other, FMT_BF16, LAYOUT_ROW, 2);
    pack_random(third, FMT_E5M2, LAYOUT_ROW, 3);
    unpack_tiles(third, FMT_E5M2, LAYOUT_ROW, XPOSE_FACE, 3);
    unpack_tiles(narrow, FMT_E4M3, LAYOUT_FACE, XPOSE_NONE, 3);
    unpack_tiles(other, FMT_BF16, LAYOUT_ROW, XPOSE_FULL, 2);
    wait_traffic("backpressure several buffers", 6000);

    // Job queue FULL: four unpack jobs wait on an empty buffer, the fifth
    // is refused
    tiles = '{random_tile(FMT_BF16), random_tile(FMT_BF16), random_tile(FMT_BF16), random_tile(FMT_BF16)};
    remember_tiles(waiting, FMT_BF16, LAYOUT_FACE, tiles);
    for (int i = 0; i < 4; i++)
      unpack_tiles(waiting, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 1);
    u_clocks.core_cycles(20);
    u_ring.read(REG_JOB_STATUS, value);
    if (value[2:0] !== 3'd4 || value[23:16] !== 8'hFF)
      fail($sformatf("backpressure: JOB_STATUS 0x%08h with four unpack jobs held", value));
    else
      passed_check();
    write_job(REG_UNPACK_JOB, job_desc(waiting, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 1), RING_FULL);
    pack_job(waiting, FMT_BF16, LAYOUT_FACE, tiles);
    wait_traffic("backpressure queued jobs", 4000);
    u_clocks.core_cycles(20);
    u_ring.check_read(REG_JOB_STATUS, 32'h0, 32'hFFFF_FFFF, "JOB_STATUS after the queued jobs");
    u_unpack.ready_percent = 100;
    u_pack.valid_percent   = 100;

    // In every buffer an unpack job of two tiles waits ahead of its data,
    // and the second tile's beats come 100 cycles after the first tile's,
    // so every slice's unpacker must hold on its write copy. A size of 144
    // rows leaves room for only one tile if its bit 7 is lost.
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      tile_t tiles [$];
      tiles = '{random_tile(FMT_BF16), random_tile(FMT_BF16)};
      setup_buffer(b, 0, 144);
      remember_tiles(b, FMT_BF16, LAYOUT_FACE, tiles);
      unpack_tiles(b, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 2);
      write_job(REG_PACK_JOB, job_desc(b, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 2));
      u_pack.push_stream(pack_stream(tiles[0]));
      u_clocks.core_cycles(100);
      u_pack.push_stream(pack_stream(tiles[1]));
      wait_traffic($sformatf("backpressure unpack waiting in buffer %0d", b), 500);
    end
    expect_no_error("backpressure");

    // One buffer with two writers, then with two readers
    two_writers(FMT_BF16, 0, 0);
    two_writers(FMT_E4M3, 1, 0);
    two_writers(FMT_BF16, 1, 20);
    two_writers(FMT_E4M3, 0, 20);
    two_writers(FMT_BF16, 0, 40);
    two_writers(FMT_BF16, 1, 60);
    two_readers();
  endtask

  // ----------------------------------------------------------------------
  // tracker
  // ----------------------------------------------------------------------

  // JOB_STATUS is polled back to back until no job of the kind is held,
  // and the buffer is configured in the ring slot after that answer.
  task automatic configure_after_jobs(int buffer, int field, int base, int size, string what);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      u_ring.read(REG_JOB_STATUS, value);
      polls++;
    end while (value[field +: 3] != 3'd0 && polls < 100);
    if (value[field +: 3] != 3'd0)
      fail($sformatf("%s: JOB_STATUS 0x%08h still shows jobs after %0d reads", what, value, polls));
    setup_buffer(buffer, base, size);
  endtask

  // BUF_CFG of a buffer in use. The pack job goes on from the
  // cleared write head and takes all its beats, the unpack job goes on, and
  // every slice's pointers count only what follows the write. A tile that a
  // job holds across the write commits or releases into the new state, so
  // OVERFLOW and UNDERFLOW may be set, and the unpack job may wait for a
  // tile that was committed before the write.
  task automatic configure_in_use(int delay);
    int          buffer;
    int          start;
    int          received;
    int          waited;
    int          remaining;
    logic [31:0] value;
    logic [31:0] first;
    string       what;
    buffer = 3;
    what   = $sformatf("tracker: BUF_CFG %0d cycles after the jobs on the buffer", delay);
    setup_buffer(buffer, 0, 16);
    start = u_unpack.beats_received;
    pack_random(buffer, FMT_E5M2, LAYOUT_ROW, 6);
    unpack_tiles(buffer, FMT_E5M2, LAYOUT_FACE, XPOSE_FULL, 6, 1'b0);
    u_clocks.core_cycles(delay);
    u_ring.write(buf_cfg_addr(buffer), buf_cfg_value(0, 16));
    received = u_unpack.beats_received;
    waited   = 0;
    while (u_pack.pending() > 0 && waited < 400) begin
      u_clocks.core_cycles(1);
      waited++;
    end
    if (u_pack.pending() > 0)
      fail($sformatf("%s: pack job stopped with %0d beats not taken", what, u_pack.pending()));
    else
      passed_check();
    u_clocks.core_cycles(200);
    if (u_unpack.beats_received == received)
      fail($sformatf("%s: no unpack beat after the write", what));
    else
      passed_check();
    u_ring.read(REG_JOB_STATUS, value);
    if (value[6:4] !== 3'd0)
      fail($sformatf("%s: JOB_STATUS 0x%08h, pack job not finished", what, value));
    else
      passed_check();
    u_ring.read(buf_ptr_addr(buffer, 0), first);
    if (first[25:16] > first[9:0] || first[9:0] - first[25:16] > 10'd16 || first[2:0] != 3'd0)
      fail($sformatf("%s: BUF_PTR[%0d][0] 0x%08h", what, buffer, first));
    else
      passed_check();
    for (int s = 1; s < NUM_SLICES; s++) begin
      u_ring.read(buf_ptr_addr(buffer, s), value);
      if (value !== first)
        fail($sformatf("%s: BUF_PTR[%0d][%0d] 0x%08h, slice 0 reads 0x%08h", what, buffer, s, value, first));
      else
        passed_check();
    end
    read_error(value);
    if ((value & ~32'(3)) !== '0)
      fail($sformatf("%s: ERROR 0x%08h", what, value));
    else
      passed_check();
    u_ring.write(REG_ERROR, 32'(3));

    // An unpack job left waiting takes new tiles packed after a further
    // write, so that the next case starts with no job held
    remaining = 6 - (u_unpack.beats_received - start) / 16;
    if (remaining > 0) begin
      setup_buffer(buffer, 0, 16);
      pack_random(buffer, FMT_E5M2, LAYOUT_ROW, remaining);
    end
    wait_traffic(what, 1000);
    u_clocks.core_cycles(20);
    u_ring.check_read(REG_JOB_STATUS, 32'h0, 32'hFFFF_FFFF, what);
  endtask

  // BUF_CFG over the last tiles of a pack job, written while 32 to 24 of
  // its 96 beats are left. The tiles that pack claimed before the write
  // commit into the new, empty buffer of 32 rows, and the unpack job reads
  // them from its cleared head, though their data stayed at the old base.
  // The tile that unpack holds across the write releases into the new
  // state, so OVERFLOW and UNDERFLOW may be set there. A tile packed 300
  // cycles later must then be claimed, committed and unpacked intact, with
  // no stall and no flag.
  task automatic configure_over_claims(int left);
    int          buffer;
    int          job;
    logic [31:0] value;
    tile_t       tiles [$];
    tile_t       late;
    stored_t     entry;
    string       what;
    buffer = NUM_BUFFERS - 1;
    what   = $sformatf("tracker: BUF_CFG over claimed tiles, %0d beats left", left);
    setup_buffer(buffer, 0, 24);
    repeat (6)
      tiles.push_back(random_tile(FMT_E5M2));
    late = random_tile(FMT_E5M2);

    // Tiles 4 and 5 are read from rows that they never reached
    pack_job(buffer, FMT_E5M2, LAYOUT_ROW, tiles);
    job = job_count + 1;
    tiles.push_back(late);
    foreach (tiles[i]) begin
      entry = '{buffer: buffer, tile: tiles[i], format: FMT_E5M2, layout: LAYOUT_ROW};
      u_unpack.expect_stream(expected_unpack(entry, FMT_E5M2, LAYOUT_FACE, XPOSE_NONE), job, i,
                             i < 4 || i == 6);
    end
    write_job(REG_UNPACK_JOB, job_desc(buffer, FMT_E5M2, LAYOUT_FACE, XPOSE_NONE, 7));

    for (int waited = 0; u_pack.pending() > left && waited < 1000; waited++)
      u_clocks.core_cycles(1);
    u_ring.write(buf_cfg_addr(buffer), buf_cfg_value(378, 32));

    // Two tiles committed and read after the write
    u_clocks.core_cycles(300);
    check_pointers(buffer, 16, 16, $sformatf("%s, before the late tile", what));
    if (u_unpack.expected.size() != 16)
      fail($sformatf("%s: %0d unpack beats left before the late tile, expected 16", what,
                     u_unpack.expected.size()));
    else
      passed_check();
    read_error(value);
    if ((value & ~32'(3)) !== '0)
      fail($sformatf("%s: ERROR 0x%08h before the late tile", what, value));
    else
      passed_check();
    u_ring.write(REG_ERROR, 32'(3));

    pack_job(buffer, FMT_E5M2, LAYOUT_ROW, '{late});
    wait_traffic(what, 400);

    // A further write frees a stuck job, so that the run goes on
    if (!traffic_done()) begin
      u_ring.read(REG_JOB_STATUS, value);
      fail($sformatf("%s: JOB_STATUS 0x%08h with the late tile stuck", what, value));
      setup_buffer(buffer, 378, 32);
      wait_traffic($sformatf("%s, after a further write", what), 400);
      u_unpack.flush();
    end
    u_clocks.core_cycles(20);
    check_pointers(buffer, 24, 24, what);
    u_ring.check_read(REG_JOB_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    expect_no_error(what);

    // No flag of a failed case reaches the next one
    u_ring.write(REG_ERROR, 32'hFFFF_FFFF);
  endtask

  // BUF_CFG while an unpack job holds its last tile. A tile packed after
  // the write commits first, and the held tile's release then counts it as
  // read, so the next unpack job must start after it and receive the second
  // tile packed after the write.
  task automatic configure_over_held_tile();
    int          buffer;
    tile_t       tiles [$];
    tile_t       first;
    tile_t       second;
    string       what;
    buffer = NUM_BUFFERS - 1;
    what   = "tracker: BUF_CFG over a held unpack tile";
    setup_buffer(buffer, 0, 16);
    pack_random(buffer, FMT_E5M2, LAYOUT_FACE, 2);
    wait_traffic(what, 500);
    u_unpack.ready_percent = 0;
    unpack_tiles(buffer, FMT_E5M2, LAYOUT_FACE, XPOSE_NONE, 2, 1'b0);
    u_clocks.core_cycles(80);
    u_ring.write(buf_cfg_addr(buffer), buf_cfg_value(378, 16));

    first  = random_tile(FMT_E5M2);
    second = random_tile(FMT_E5M2);
    pack_job(buffer, FMT_E5M2, LAYOUT_FACE, '{first});
    u_clocks.core_cycles(100);
    u_unpack.ready_percent = 100;
    wait_traffic(what, 500);
    u_clocks.core_cycles(40);
    check_pointers(buffer, 8, 8, $sformatf("%s, after its release", what));

    tiles = '{second};
    remember_tiles(buffer, FMT_E5M2, LAYOUT_FACE, tiles);
    unpack_tiles(buffer, FMT_E5M2, LAYOUT_FACE, XPOSE_NONE, 1);
    pack_job(buffer, FMT_E5M2, LAYOUT_FACE, tiles);
    wait_traffic(what, 500);
    u_clocks.core_cycles(20);
    check_pointers(buffer, 16, 16, what);
    u_ring.check_read(REG_JOB_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    expect_no_error(what);
    u_ring.write(REG_ERROR, 32'hFFFF_FFFF);
  endtask

  // BUF_CFG in the middle of a BF16 fill tile. The tile's 16 rows commit
  // into the new buffer, so a fill tile sent after that commit must land
  // after them, where the unpack job reads its second tile.
  task automatic configure_over_fill();
    int          buffer;
    int          job;
    tile_t       tiles [$];
    stored_t     entry;
    string       what;
    buffer = NUM_BUFFERS - 1;
    what   = "tracker: BUF_CFG in the middle of a fill tile";
    setup_buffer(buffer, 0, 32);
    tiles = '{random_tile(FMT_BF16), random_tile(FMT_BF16)};
    fill_tiles(buffer, FMT_BF16, LAYOUT_FACE, '{tiles[0]});
    for (int waited = 0; u_noc.fill_queue.size() > 56 && waited < 1000; waited++)
      u_clocks.core_cycles(1);
    u_ring.write(buf_cfg_addr(buffer), buf_cfg_value(378, 32));
    wait_traffic(what, 500);
    u_clocks.core_cycles(100);
    check_pointers(buffer, 16, 0, $sformatf("%s, after its commit", what));

    // The first tile's rows were split between the two bases
    fill_tiles(buffer, FMT_BF16, LAYOUT_FACE, '{tiles[1]});
    forget(buffer);
    wait_traffic(what, 500);
    job = job_count + 1;
    foreach (tiles[i]) begin
      entry = '{buffer: buffer, tile: tiles[i], format: FMT_BF16, layout: LAYOUT_FACE};
      u_unpack.expect_stream(expected_unpack(entry, FMT_BF16, LAYOUT_FACE, XPOSE_NONE), job, i, i == 1);
    end
    write_job(REG_UNPACK_JOB, job_desc(buffer, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 2));
    wait_traffic(what, 500);
    u_clocks.core_cycles(20);
    check_pointers(buffer, 32, 32, what);
    u_ring.check_read(REG_JOB_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    expect_no_error(what);
    u_ring.write(REG_ERROR, 32'hFFFF_FFFF);
  endtask

  // BUF_CFG written while a pack job's first tile is claimed and its beats
  // arrive, with the beats started from 40 core cycles before the ring
  // write to 40 after it. At some starts the tile's commit lands after the
  // write, in the new buffer, in the cycles in which the next tile's claim
  // may run. That claim must start after the rows that the commit counted:
  // the tiles claimed after the write are unpacked intact, and a later pack
  // job and unpack job on the buffer, with no BUF_CFG between them, write
  // and read the same rows.
  task automatic configure_at_commit(int shift, output logic wrong, output int counted);
    int          buffer;
    int          job;
    int          failed_before;
    logic [31:0] value;
    tile_t       tiles [$];
    tile_t       later [$];
    stored_t     entry;
    string       what;
    buffer = 2;
    failed_before = failures;
    what   = $sformatf("tracker: BUF_CFG at a commit, beats %0d cycles from the write", shift);
    setup_buffer(buffer, 0, 8);
    repeat (3)
      tiles.push_back(random_tile(FMT_E5M2));

    // Tile 0 is claimed at once and tile 1 waits for room
    write_job(REG_PACK_JOB, job_desc(buffer, FMT_E5M2, LAYOUT_FACE, XPOSE_NONE, 3));
    u_clocks.core_cycles(30);
    fork
      begin
        u_clocks.core_cycles(40);
        u_ring.write(buf_cfg_addr(buffer), buf_cfg_value(100, 32));
      end
      begin
        u_clocks.core_cycles(40 + shift);
        foreach (tiles[i])
          u_pack.push_stream(pack_stream(tiles[i]));
      end
    join
    for (int waited = 0; u_pack.pending() > 0 && waited < 400; waited++)
      u_clocks.core_cycles(1);
    if (u_pack.pending() > 0)
      fail($sformatf("%s: pack job stopped with %0d beats not taken", what, u_pack.pending()));
    u_clocks.core_cycles(40);

    // Tile 0 counts in the new buffer when its commit came after the write
    u_ring.read(buf_ptr_addr(buffer, 0), value);
    counted = int'(value[9:0]);
    if ((counted != 16 && counted != 24) || value[25:16] !== 10'd0) begin
      fail($sformatf("%s: BUF_PTR[%0d][0] 0x%08h, expected 16 or 24 rows written and none read",
                     what, buffer, value));
      counted = 24;
    end

    // The rows hold tiles 1 and 2 in the order of their claims, and the
    // rows that tile 0's commit counted hold no data of it, so the unpack
    // job's data is not judged
    job = job_count + 1;
    for (int i = 0; i < counted / 8; i++) begin
      entry = '{buffer: buffer, tile: tiles[i], format: FMT_E5M2, layout: LAYOUT_FACE};
      u_unpack.expect_stream(expected_unpack(entry, FMT_E5M2, LAYOUT_FACE, XPOSE_NONE), job, i, 1'b0);
    end
    write_job(REG_UNPACK_JOB, job_desc(buffer, FMT_E5M2, LAYOUT_FACE, XPOSE_NONE, counted / 8));
    wait_traffic(what, 500);

    // Later jobs on the buffer, not configured again
    later = '{random_tile(FMT_E5M2), random_tile(FMT_E5M2)};
    remember_tiles(buffer, FMT_E5M2, LAYOUT_FACE, later);
    pack_job(buffer, FMT_E5M2, LAYOUT_FACE, later);
    unpack_tiles(buffer, FMT_E5M2, LAYOUT_FACE, XPOSE_NONE, 2);
    wait_traffic($sformatf("%s, later jobs", what), 500);
    if (!traffic_done()) begin
      setup_buffer(buffer, 0, 32);
      wait_traffic($sformatf("%s, after a further write", what), 400);
      u_unpack.flush();
      u_pack.flush();
    end
    u_clocks.core_cycles(20);
    check_pointers(buffer, counted + 16, counted + 16, $sformatf("%s, after the later jobs", what));
    u_ring.check_read(REG_JOB_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    expect_no_error(what);
    u_ring.write(REG_ERROR, 32'hFFFF_FFFF);
    wrong = (failures != failed_before);
  endtask

  task automatic configure_at_commits();
    logic  wrong;
    int    counted;
    int    missed;
    int    after;
    string shifts;
    missed = 0;
    after  = 0;
    shifts = "";
    for (int shift = -40; shift <= 40; shift++) begin
      configure_at_commit(shift, wrong, counted);
      if (counted == 24)
        after++;
      if (wrong) begin
        missed++;
        shifts = {shifts, $sformatf(" %0d", shift)};
      end
    end
    $display("tracker: BUF_CFG at a commit: tile 0 committed after the write at %0d of 81 starts", after);
    if (after == 0 || after == 81)
      fail($sformatf("tracker: BUF_CFG at a commit: tile 0 committed after the write at %0d of 81 starts, so the sweep misses the window",
                     after));
    if (missed > 0) begin
      $display("tracker: BUF_CFG at a commit: failed at %0d of 81 starts:%s", missed, shifts);
      fail($sformatf("tracker: BUF_CFG at a commit: failed at %0d of 81 starts:%s", missed, shifts));
    end
    else
      passed_check();
  endtask

  // The same for NoC fill: BUF_CFG written while a BF16 fill tile's rows
  // arrive, with a second tile right behind it, the flits started from 50
  // core cycles before the ring write to the write itself, where the first
  // tile commits after the write in every slice pair (each pair commits at
  // its own time, so at earlier starts the pairs count different rows, and
  // the slices' pointers rightly disagree). Fill claims a
  // row at a time, so rows of the second tile claimed before the first
  // one's late commit lie in the rows that the commit counts, and neither
  // tile is read intact. The heads must still agree afterwards: a later
  // tile filled into the buffer, with no BUF_CFG between, is unpacked
  // intact and the pointers count every row.
  task automatic configure_at_fill_commit(int shift, output logic wrong, output int counted);
    int          buffer;
    int          job;
    int          failed_before;
    tile_t       tiles [$];
    tile_t       later;
    stored_t     entry;
    string       what;
    buffer = 2;
    failed_before = failures;
    what   = $sformatf("tracker: BUF_CFG at a fill commit, flits %0d cycles from the write", shift);
    setup_buffer(buffer, 0, 32);
    tiles = '{random_tile(FMT_BF16), random_tile(FMT_BF16)};
    fork
      begin
        u_clocks.core_cycles(60);
        u_ring.write(buf_cfg_addr(buffer), buf_cfg_value(100, 64));
      end
      begin
        u_clocks.core_cycles(60 + shift);
        fill_tiles(buffer, FMT_BF16, LAYOUT_FACE, tiles);
      end
    join
    forget(buffer);
    wait_traffic(what, 400);
    u_clocks.core_cycles(40);

    // The first tile counts in the new buffer, in every slice
    counted = 32;
    check_pointers(buffer, counted, 0, $sformatf("%s, after the fill", what));

    job = job_count + 1;
    for (int i = 0; i < counted / 16; i++) begin
      entry = '{buffer: buffer, tile: tiles[i], format: FMT_BF16, layout: LAYOUT_FACE};
      u_unpack.expect_stream(expected_unpack(entry, FMT_BF16, LAYOUT_FACE, XPOSE_NONE), job, i, 1'b0);
    end
    write_job(REG_UNPACK_JOB, job_desc(buffer, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, counted / 16));
    wait_traffic(what, 500);

    // A later tile filled into the buffer, not configured again
    later = random_tile(FMT_BF16);
    fill_tiles(buffer, FMT_BF16, LAYOUT_FACE, '{later});
    unpack_tiles(buffer, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 1);
    wait_traffic($sformatf("%s, later tile", what), 500);
    if (!traffic_done()) begin
      setup_buffer(buffer, 0, 32);
      wait_traffic($sformatf("%s, after a further write", what), 400);
      u_unpack.flush();
    end
    u_clocks.core_cycles(20);
    check_pointers(buffer, counted + 16, counted + 16, $sformatf("%s, after the later tile", what));
    expect_no_error(what);
    u_ring.write(REG_ERROR, 32'hFFFF_FFFF);
    wrong = (failures != failed_before);
  endtask

  task automatic configure_at_fill_commits();
    logic  wrong;
    int    counted;
    int    missed;
    string shifts;
    missed = 0;
    shifts = "";
    for (int shift = -50; shift <= 0; shift++) begin
      configure_at_fill_commit(shift, wrong, counted);
      if (wrong) begin
        missed++;
        shifts = {shifts, $sformatf(" %0d", shift)};
      end
    end
    if (missed > 0) begin
      $display("tracker: BUF_CFG at a fill commit: failed at %0d of 51 starts:%s", missed, shifts);
      fail($sformatf("tracker: BUF_CFG at a fill commit: failed at %0d of 51 starts:%s", missed, shifts));
    end
    else
      passed_check();
  endtask

  task automatic test_tracker();
    int          through, filled, single, odd, spare, wrapping;
    int          first_index, latency, worst;
    longint      wrap_start;
    logic [31:0] value;
    tile_t       tile [$];

    through  = buffer_number(0);
    filled   = buffer_number(1);
    single   = buffer_number(2);
    odd      = buffer_number(3);
    spare    = 5;
    wrapping = NUM_BUFFERS - 2;
    setup_buffer(through, 0, 128);
    setup_buffer(filled, 128, 128);
    setup_buffer(single, 256, 16);
    setup_buffer(odd, 272, 24);
    setup_buffer(spare, 320, 32);

    // Commit to unpack: an unpack job waits on each tile, and its first
    // beat follows the tile's last pack beat within the bound
    repeat (4)
      tile.push_back(random_tile(FMT_BF16));
    foreach (tile[i])
      remember(through, tile[i], FMT_BF16, LAYOUT_FACE);
    unpack_tiles(through, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 4);
    write_job(REG_PACK_JOB, job_desc(through, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 4));
    worst = 0;
    foreach (tile[i]) begin
      first_index = u_unpack.first_times.size();
      u_pack.push_stream(pack_stream(tile[i]));
      wait (u_unpack.first_times.size() > first_index);
      latency = int'(u_unpack.first_times[first_index] - u_pack.last_times[$]);
      if (latency > worst)
        worst = latency;
      if (latency > PACK_TO_UNPACK_CYCLES)
        fail($sformatf("tracker: tile %0d unpacked %0d cycles after its last pack beat, bound %0d",
                       i, latency, PACK_TO_UNPACK_CYCLES));
      else
        passed_check();
      u_clocks.core_cycles(40);
    end
    $display("FIGURE commit_to_unpack_cycles %0d", worst);
    wait_traffic("tracker latency", 1000);
    check_pointers(through, 64, 64, "tracker after four tiles");

    // Skewed commits: pack and unpack share one buffer while NoC fill loads
    // the slice pairs in turn, and then while a drain held back by the
    // router reads each pair at its own time
    u_pack.valid_percent = 70;
    fill_random(filled, FMT_BF16, LAYOUT_FACE, 3);
    pack_random(through, FMT_BF16, LAYOUT_FACE, 6);
    unpack_tiles(through, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 6);
    wait_traffic("tracker skewed commits with fill", 4000);
    check_pointers(through, 160, 160, "tracker after skewed commits with fill");
    u_noc.drain_percent = 25;
    drain_tiles(filled, FMT_BF16, 3, 8'h52);
    pack_random(through, FMT_BF16, LAYOUT_FACE, 6);
    unpack_tiles(through, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 6);
    wait_traffic("tracker skewed commits with drain", 4000);
    check_pointers(through, 256, 256, "tracker after skewed commits with drain");
    u_noc.drain_percent = 100;
    u_pack.valid_percent = 100;

    // A buffer of one tile: every commit waits for the release before it
    pack_random(single, FMT_BF16, LAYOUT_ROW, 4);
    unpack_tiles(single, FMT_BF16, LAYOUT_ROW, XPOSE_NONE, 4);
    wait_traffic("tracker one-tile buffer", 3000);
    check_pointers(single, 64, 64, "tracker one-tile buffer");

    // A size that is no multiple of the tile: tiles wrap inside it
    pack_random(odd, FMT_E4M3, LAYOUT_FACE, 5);
    unpack_tiles(odd, FMT_E4M3, LAYOUT_FACE, XPOSE_NONE, 5);
    wait_traffic("tracker wrapping buffer", 3000);
    check_pointers(odd, 40, 40, "tracker wrapping buffer");

    // The same buffer is 1.5 BF16 tiles. Of two tiles packed back to back
    // the second waits for the first one's release, because the packer
    // counts free rows from its own head and not from its pointer copy.
    pack_random(odd, FMT_BF16, LAYOUT_FACE, 2);
    u_clocks.core_cycles(150);
    check_pointers(odd, 56, 40, "tracker 1.5-tile buffer with the second tile waiting");
    unpack_tiles(odd, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 2);
    wait_traffic("tracker 1.5-tile buffer", 1000);
    check_pointers(odd, 72, 72, "tracker 1.5-tile buffer");
    expect_no_error("tracker");

    // Both pointers past 1024 in a buffer of 48 rows, which does not divide
    // 1024. BF16 pack writes a row a cycle, the fastest way to 1024 rows. The
    // packer keeps three tiles ahead, so a row taken from the pointer modulo
    // the size would land on an unread tile after the wrap, and the drain
    // reads the first tile after it.
    setup_buffer(wrapping, 400, 48);
    wrap_start = u_clocks.core_cycle;
    pack_random(wrapping, FMT_BF16, LAYOUT_FACE, 35);
    u_clocks.core_cycles(100);
    unpack_tiles(wrapping, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 32);
    wait_traffic("tracker pointers past 512", 1200);
    check_pointers(wrapping, 560, 512, "tracker with both pointers past 512");
    pack_random(wrapping, FMT_BF16, LAYOUT_FACE, 30);
    u_clocks.core_cycles(100);
    unpack_tiles(wrapping, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 30);
    wait_traffic("tracker pointer wrap", 1200);
    $display("tracker: 65 tiles packed and 62 unpacked through 48 rows in %0d cycles",
             u_clocks.core_cycle - wrap_start);
    check_pointers(wrapping, 16, 992, "tracker with the write pointer past 1024");
    unpack_tiles(wrapping, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 2);
    wait_traffic("tracker unpack across the pointer wrap", 500);
    drain_tiles(wrapping, FMT_BF16, 1, 8'h64);
    wait_traffic("tracker drain across the pointer wrap", 500);
    check_pointers(wrapping, 16, 16, "tracker with both pointers past 1024");
    expect_no_error("tracker pointer wrap");

    // BUF_CFG resets every slice's pointers
    setup_buffer(through, 0, 128);
    check_pointers(through, 0, 0, "tracker after BUF_CFG");

    // BUF_CFG right after JOB_STATUS shows the last pack job, and then the
    // last unpack job, finished: their last commit and release are already
    // applied, so no flag is set and the next jobs start from the new base
    pack_random(through, FMT_BF16, LAYOUT_FACE, 2);
    configure_after_jobs(through, 4, 16, 112, "tracker configuration after a pack job");
    check_pointers(through, 0, 0, "tracker configuration after a pack job");
    pack_random(through, FMT_BF16, LAYOUT_FACE, 2);
    wait_traffic("tracker pack ahead of the unpack job", 500);
    unpack_tiles(through, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 2);
    configure_after_jobs(through, 0, 0, 128, "tracker configuration after an unpack job");
    wait_traffic("tracker unpack ahead of the configuration", 500);
    check_pointers(through, 0, 0, "tracker configuration after an unpack job");
    expect_no_error("tracker configuration after finished jobs");
    pack_random(through, FMT_BF16, LAYOUT_FACE, 2);
    unpack_tiles(through, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 2);
    wait_traffic("tracker jobs after the configuration", 500);
    check_pointers(through, 32, 32, "tracker jobs after the configuration");

    // Overflow: the pack job holds its tile while the buffer shrinks under it
    begin
      stream_t stream;
      stream = pack_stream(random_tile(FMT_BF16));
      write_job(REG_PACK_JOB, job_desc(spare, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 1));
      for (int k = 0; k < 8; k++)
        u_pack.queue.push_back('{last: 1'b0, data: stream[k]});
      wait_traffic("tracker overflow half tile", 200);
      u_clocks.core_cycles(20);
      u_ring.write(buf_cfg_addr(spare), buf_cfg_value(320, 8));
      for (int k = 8; k < 16; k++)
        u_pack.queue.push_back('{last: k == 15, data: stream[k]});
      wait_traffic("tracker overflow", 200);
      u_clocks.core_cycles(40);
      expect_error(ERR_OVERFLOW, "tracker overflow");
      check_pointers(spare, 0, 0, "tracker after the overflow");
    end

    // The slice's pointer copy follows the tracker and not its own commit,
    // so an unpack job does not see the refused tile. The job then takes a
    // tile packed after the buffer is configured again.
    begin
      tile_t held [$];
      int    received;
      held     = '{random_tile(FMT_BF16)};
      received = u_unpack.beats_received;
      remember_tiles(spare, FMT_BF16, LAYOUT_FACE, held);
      unpack_tiles(spare, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 1);
      u_clocks.core_cycles(100);
      if (u_unpack.beats_received != received)
        fail($sformatf("tracker: %0d beats unpacked from the tile whose commit was refused",
                       u_unpack.beats_received - received));
      else
        passed_check();
      setup_buffer(spare, 320, 64);
      pack_job(spare, FMT_BF16, LAYOUT_FACE, held);
      wait_traffic("tracker unpack after the refused commit", 500);
      check_pointers(spare, 16, 16, "tracker unpack after the refused commit");
    end

    // Underflow: BUF_CFG empties the buffer while the unpack job holds a
    // tile. The lane buffers take a whole tile, so the job's second tile is
    // the one held.
    setup_buffer(spare, 320, 64);
    pack_random(spare, FMT_BF16, LAYOUT_FACE, 2);
    wait_traffic("tracker underflow fill", 500);
    u_unpack.ready_percent = 0;
    unpack_tiles(spare, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 2, 1'b0);
    u_clocks.core_cycles(80);
    u_ring.read(buf_ptr_addr(spare, 0), value);
    if (value[25:16] == value[9:0])
      fail($sformatf("tracker: every tile released with unp_ready low (BUF_PTR 0x%08h), no tile held", value));
    u_ring.write(buf_cfg_addr(spare), buf_cfg_value(320, 64));
    u_unpack.ready_percent = 100;
    wait_traffic("tracker underflow", 500);
    u_clocks.core_cycles(40);
    expect_error(ERR_UNDERFLOW, "tracker underflow");
    check_pointers(spare, 0, 0, "tracker after the underflow");

    // BUF_CFG of a buffer while a pack job and an unpack job run on it
    configure_in_use(20);
    configure_in_use(60);
    configure_over_claims(32);
    configure_over_claims(28);
    configure_over_claims(24);
    configure_over_held_tile();
    configure_over_fill();
    configure_at_commits();
    configure_at_fill_commits();

    // A BF16 fill tile whose header marks flit 60 as its last. Flit 60 brings
    // row 15 of pair 0, which ends that pair's tile by the count, but pairs 1
    // to 3 stop at row 14 without fill_last, so their rows run on into the
    // next tile. A slice commits 16 rows whenever 16 arrive without
    // fill_last, so two such tiles and a whole one leave 16 + 16 + 14 rows in
    // pairs 1 to 3 and 48 in pair 0. The slices keep FILL_ROW until reset,
    // so this comes last.
    begin
      tile_flits_t flits;
      int          count;
      setup_buffer(filled, 128, 128);
      for (int t = 0; t < 3; t++) begin
        flits = stored_flits(FMT_BF16, LAYOUT_FACE, random_tile(FMT_BF16));
        count = (t < 2) ? 61 : 64;
        for (int k = 0; k < count; k++)
          u_noc.fill_queue.push_back('{header: fill_header(filled, FMT_BF16, k == count - 1), data: flits[k]});
      end
      wait_traffic("tracker fill rows past 16", 1000);
      u_clocks.core_cycles(40);
      read_error(value);
      if (value[8 + 2] !== 1'b1 || value[23:16] !== 8'hEE)
        fail($sformatf("tracker: ERROR 0x%08h after fill rows past 16, expected FILL_ROW from pairs 1 to 3",
                       value));
      else
        passed_check();
      expect_error(ERR_FILL_LAST, "tracker fill last on flit 60");
      for (int s = 0; s < NUM_SLICES; s++) begin
        u_ring.read(buf_ptr_addr(filled, s), value);
        if (value[9:0] !== ((s % 4 == 0) ? 10'd48 : 10'd46) || value[25:16] !== 10'd0)
          fail($sformatf("tracker: BUF_PTR[%0d][%0d] wr %0d rd %0d after fill rows past 16, expected %0d and 0",
                         filled, s, value[9:0], value[25:16], (s % 4 == 0) ? 48 : 46));
        else
          passed_check();
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // reset_core
  // ----------------------------------------------------------------------

  // A ring access to a core register right after a reset may still meet
  // the synchronized reset, so it is repeated until it answers OK.
  task automatic write_after_reset(logic [11:0] address, logic [31:0] data, string what);
    logic [2:0]  status;
    logic [31:0] ignored;
    int          tries;
    tries = 0;
    do begin
      u_ring.access(RING_WRITE, address, data, status, ignored);
      tries++;
    end while (status == RING_CORE_RESET && tries < 4);
    if (status != RING_OK)
      fail($sformatf("%s: write to 0x%03h answered status %0d", what, address, status));
  endtask

  task automatic test_reset_core();
    int          source, target;
    int          edges, accepted_at_reset, received;
    logic [31:0] value;
    tile_t       fresh;

    source = buffer_number(0);
    target = buffer_number(1);
    setup_buffer(source, 0, 256);
    setup_buffer(target, 256, 256);
    pack_random(source, FMT_BF16, LAYOUT_FACE, 3);
    wait_traffic("reset_core prefill", 2000);
    pack_random(target, FMT_BF16, LAYOUT_FACE, 12);
    unpack_tiles(source, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 3);
    fill_random(target, FMT_BF16, LAYOUT_FACE, 1);

    // Assert the reset in a cycle in which both streams transfer
    edges = 0;
    do begin
      @(negedge clk_core);
      edges++;
    end while (!(unp_valid && unp_ready && pck_valid && pck_ready) && edges < 2000);
    if (edges >= 2000)
      fail("reset_core: no cycle with both streams transferring");
    #(u_clocks.core_period_ns * 0.2);
    u_clocks.set_core_reset(1'b0);
    u_clocks.core_cycles(CORE_RESET_EDGES + 1);

    // The domain is in reset: ports closed, ring answers for the core
    accepted_at_reset = u_pack.beats_accepted;
    u_unpack.flush();
    u_pack.flush();
    u_noc.fill_queue.delete();
    u_noc.drain_expected.delete();
    stored.delete();
    u_ring.read(REG_JOB_STATUS, value, RING_CORE_RESET);
    u_ring.write(REG_PACK_JOB, 32'h0, RING_CORE_RESET);
    u_ring.check_read(REG_ID, RING_ID_VALUE, 32'hFFFF_FFFF, "ID in core reset");
    u_ring.write(REG_SCRATCH, 32'hC0DE_0001);
    u_ring.check_read(REG_SCRATCH, 32'hC0DE_0001, 32'hFFFF_FFFF, "SCRATCH in core reset");
    u_ring.check_read(REG_STATUS, 32'h1, 32'h3, "STATUS in core reset");
    if (u_noc.link_up || u_noc.fill_credits != 0)
      fail("reset_core: NoC link up or fill credits held in core reset");
    if (u_pack.beats_accepted != accepted_at_reset)
      fail("reset_core: pack beats accepted in core reset");

    // The first pack beat of a fresh tile waits on the port at release
    fresh = random_tile(FMT_BF16);
    u_pack.push_stream(pack_stream(fresh));
    u_clocks.core_cycles(10);
    accepted_at_reset = u_pack.beats_accepted;
    #(u_clocks.core_period_ns * 0.4);
    u_clocks.set_core_reset(1'b1);
    edges = 0;
    while (u_pack.beats_accepted == accepted_at_reset && edges < 20) begin
      u_clocks.core_cycles(1);
      edges++;
    end
    if (u_pack.beats_accepted == accepted_at_reset)
      fail("reset_core: no pack beat taken 20 cycles after release");
    else if (edges > CORE_RESET_EDGES + 2)
      fail($sformatf("reset_core: first pack beat taken %0d edges after release", edges));
    else
      passed_check();

    // NoC link back with fresh credits
    wait_link_up(CORE_RESET_EDGES + 4);
    wait_fill_credits(NOC_FILL_DEPTH, NOC_FILL_DEPTH + 4, "reset_core link up");

    // Core registers return to their reset values, then run again
    write_after_reset(REG_SCRATCH, 32'h0, "reset_core ring after release");
    u_ring.check_read(buf_cfg_addr(source), 32'h0, 32'hFFFF_FFFF, "BUF_CFG after core reset");
    u_ring.check_read(buf_ptr_addr(target, 3), 32'h0, 32'hFFFF_FFFF, "BUF_PTR after core reset");
    u_ring.check_read(REG_STATUS, 32'h2, 32'h3, "STATUS after core reset");
    setup_buffer(source, 0, 256);
    setup_buffer(target, 256, 256);
    remember(source, fresh, FMT_BF16, LAYOUT_FACE);
    write_job(REG_PACK_JOB, job_desc(source, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 1));
    pack_random(source, FMT_BF16, LAYOUT_FACE, 2);
    unpack_tiles(source, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 3);
    fill_random(target, FMT_BF16, LAYOUT_FACE, 1);
    unpack_tiles(target, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 1);
    wait_traffic("reset_core after release", 3000);
    expect_no_error("reset_core");

    // The shortest core reset, low at one clock edge, in the middle of a
    // full transpose. Every unit clears at that edge, so no crossbar item of
    // the cut tile is left to shift the next transpose.
    pack_random(source, FMT_BF16, LAYOUT_FACE, 2);
    wait_traffic("reset_core short reset prefill", 1000);
    received = u_unpack.beats_received;
    unpack_tiles(source, FMT_BF16, LAYOUT_FACE, XPOSE_FULL, 2);
    wait (u_unpack.beats_received >= received + 20);
    @(negedge clk_core);
    u_clocks.set_core_reset(1'b0);
    @(negedge clk_core);
    u_clocks.set_core_reset(1'b1);
    u_clocks.core_cycles(CORE_RESET_EDGES + 2);
    u_unpack.flush();
    stored.delete();
    wait_link_up(CORE_RESET_EDGES + 4);
    wait_fill_credits(NOC_FILL_DEPTH, NOC_FILL_DEPTH + 4, "reset_core link up after the short reset");
    u_ring.check_read(buf_cfg_addr(source), 32'h0, 32'hFFFF_FFFF, "BUF_CFG after the short reset");
    setup_buffer(source, 0, 256);
    pack_random(source, FMT_BF16, LAYOUT_FACE, 2);
    unpack_tiles(source, FMT_BF16, LAYOUT_FACE, XPOSE_FULL, 2);
    wait_traffic("reset_core full transpose after the short reset", 2000);
    expect_no_error("reset_core after the short reset");
  endtask

  // ----------------------------------------------------------------------
  // reset_ring
  // ----------------------------------------------------------------------

  task automatic test_reset_ring();
    int          source, target;
    logic [31:0] value;

    source = buffer_number(0);
    target = buffer_number(1);
    setup_buffer(source, 0, 256);
    setup_buffer(target, 256, 256);
    u_ring.write(REG_SCRATCH, 32'h5555_AAAA);
    pack_random(source, FMT_BF16, LAYOUT_FACE, 3);
    wait_traffic("reset_ring prefill", 2000);
    unpack_tiles(source, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 3);
    pack_random(target, FMT_E4M3, LAYOUT_ROW, 6);
    fill_random(source, FMT_BF16, LAYOUT_FACE, 1);
    u_unpack.ready_percent = 70;

    // Ring reset in mid-traffic; a request sent into it is lost
    u_clocks.core_cycles(30);
    u_clocks.set_ring_reset(1'b0);
    u_clocks.ring_cycles(RING_RESET_EDGES + 1);
    begin
      logic [7:0] tag;
      tag = u_ring.take_tag();
      u_ring.send(u_ring.packet(0, RING_READ, RING_OK, tag, REG_ID, 32'h0));
      u_clocks.ring_cycles(10);
      if (u_ring.responses.exists(tag))
        fail("reset_ring: a request sent into the ring reset was answered");
      else
        passed_check();
    end
    u_clocks.ring_cycles(10);

    // First slot after the reset has ended: an access must be served
    @(posedge clk_ring);
    #0.9;
    u_clocks.set_ring_reset(1'b1);
    u_clocks.ring_cycles(RING_RESET_EDGES - 1);
    u_ring.check_read(REG_ID, RING_ID_VALUE, 32'hFFFF_FFFF, "ID in the first slot after ring reset");
    u_ring.check_read(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after ring reset");

    // The core kept running through it
    wait_traffic("reset_ring traffic", 3000);
    u_unpack.ready_percent = 100;
    unpack_tiles(target, FMT_E4M3, LAYOUT_ROW, XPOSE_NONE, 6);
    unpack_tiles(source, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 1);
    wait_traffic("reset_ring after release", 3000);
    u_ring.read(REG_STATUS, value);
    if (value[1:0] !== 2'b10)
      fail($sformatf("reset_ring: STATUS 0x%08h after ring reset", value));
    expect_no_error("reset_ring");
  endtask

  // ----------------------------------------------------------------------
  // reset_tap
  // ----------------------------------------------------------------------

  task automatic pulse_trst_stopped();
    u_clocks.run_tck(1'b0);
    #13.0;
    u_clocks.set_tap_reset(1'b0);
    #60.0;
    if (tdo !== 1'b0)
      fail($sformatf("reset_tap: tdo %b while trst_n is low", tdo));
    #40.0;
    u_clocks.set_tap_reset(1'b1);
    #7.0;
    u_clocks.run_tck(1'b1);
  endtask

  task automatic check_tap_bit(logic [3:0] code, logic expected, string what);
    logic captured;
    u_tap.write_bit(code, expected, captured);
    if (captured !== expected)
      fail($sformatf("reset_tap: %s captured %b, expected %b", what, captured, expected));
    else
      passed_check();
  endtask

  // Straight after trst_n the instruction is IDCODE, so a data scan with
  // no instruction scan reads the identifier.
  task automatic check_idcode_after_reset(string what);
    logic [63:0] data_out;
    u_tap.step_tms(1'b0);
    u_tap.dr_scan(32, '0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: first data scan read 0x%08h, not IDCODE", what, data_out[31:0]));
    else
      passed_check();
  endtask

  task automatic test_reset_tap();
    int          buffer;
    logic        captured;
    logic [31:0] done, failed;

    buffer = buffer_number(0);
    u_tap.reset_to_idle();

    // scan_mode cleared by trst_n with TCK stopped
    check_tap_bit(IR_SCAN_MODE, 1'b0, "scan_mode after power-on");
    u_tap.write_bit(IR_SCAN_MODE, 1'b1, captured);
    check_tap_bit(IR_SCAN_MODE, 1'b1, "scan_mode set");

    // Ring access in scan_mode, on clk_core's timing. The ring pin drives
    // the node's reset directly in this mode, which clears the switch.
    ring_on_core = 1'b1;
    u_clocks.core_cycles(2);
    u_clocks.set_ring_reset(1'b0);
    u_clocks.core_cycles(8);
    u_clocks.set_ring_reset(1'b1);
    u_clocks.core_cycles(8);
    u_ring.check_read(REG_ID, RING_ID_VALUE, 32'hFFFF_FFFF, "ID in scan_mode");
    u_ring.write(REG_SCRATCH, 32'h5CA7_0D0E);
    u_ring.check_read(REG_SCRATCH, 32'h5CA7_0D0E, 32'hFFFF_FFFF, "SCRATCH in scan_mode");

    pulse_trst_stopped();
    ring_on_core = 1'b0;
    check_idcode_after_reset("reset_tap after scan_mode");
    check_tap_bit(IR_SCAN_MODE, 1'b0, "scan_mode after trst_n");

    // The ring clock mux switched under scan_mode, so both domains restart
    u_clocks.set_core_reset(1'b0);
    u_clocks.set_ring_reset(1'b0);
    u_clocks.ring_cycles(6);
    u_clocks.set_ring_reset(1'b1);
    u_clocks.core_cycles(3);
    u_clocks.set_core_reset(1'b1);
    u_clocks.ring_cycles(RING_RESET_EDGES + 2);
    wait_link_up(40);
    u_ring.check_read(REG_ID, RING_ID_VALUE, 32'hFFFF_FFFF, "ID after scan_mode cleared");

    // TAP reset in mid-BIST: bist_en clears and jobs run again
    setup_buffer(buffer, 0, 128);
    u_tap.write_bit(IR_BIST_START, 1'b1, captured);
    u_clocks.core_cycles(1500);
    u_tap.read_bist_status(done, failed);
    if (done === 32'hFFFF_FFFF)
      fail("reset_tap: BIST done before the TAP reset, so the reset was not in mid-BIST");
    pulse_trst_stopped();
    check_idcode_after_reset("reset_tap in mid-BIST");
    check_tap_bit(IR_BIST_START, 1'b0, "bist_en after trst_n");
    u_clocks.core_cycles(20);
    pack_random(buffer, FMT_BF16, LAYOUT_FACE, 2);
    unpack_tiles(buffer, FMT_BF16, LAYOUT_FACE, XPOSE_FACE, 2);
    wait_traffic("reset_tap jobs after BIST stopped", 2000);
    expect_no_error("reset_tap");
  endtask

  // ----------------------------------------------------------------------
  // bist and bist_fault
  // ----------------------------------------------------------------------

  task automatic run_bist(output logic [31:0] done, output logic [31:0] failed);
    logic        captured;
    logic [63:0] data_out;
    int          polls;

    u_tap.reset_to_idle();
    check_idcode_after_reset("bist");
    u_tap.instruction(IR_IDCODE);
    u_tap.dr_scan(32, '0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("bist: IDCODE 0x%08h", data_out[31:0]));

    // Pause states in the middle of an instruction and a data scan
    u_tap.shift(1'b1, TAP_IR_BITS, 64'(IR_IDCODE), data_out, 2);
    if (data_out[3:0] !== 4'b0001)
      fail($sformatf("bist: Capture-IR loaded %b in a paused scan", data_out[3:0]));
    u_tap.shift(1'b0, 32, '0, data_out, 13);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("bist: IDCODE 0x%08h in a paused scan", data_out[31:0]));
    else
      passed_check();

    // Capture straight to Exit1 with no shift, in both columns
    u_tap.shift(1'b1, 0, '0, data_out);
    u_tap.shift(1'b0, 0, '0, data_out);
    u_tap.instruction(IR_IDCODE);
    u_tap.dr_scan(32, '0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("bist: IDCODE 0x%08h after scans with no shift", data_out[31:0]));

    // BYPASS delays TDI by one bit through a register that captures 0
    u_tap.instruction(IR_BYPASS);
    u_tap.dr_scan(9, 64'h0B5, data_out);
    if (data_out[8:0] !== 9'h16A)
      fail($sformatf("bist: BYPASS shifted out %b for 010110101", data_out[8:0]));
    else
      passed_check();
    u_tap.instruction(4'b0111);
    u_tap.dr_scan(4, 64'hF, data_out);
    if (data_out[3:0] !== 4'hE)
      fail($sformatf("bist: unlisted instruction shifted out %b, not BYPASS", data_out[3:0]));

    // Start and poll
    u_tap.write_bit(IR_BIST_START, 1'b1, captured);
    polls = 0;
    do begin
      u_clocks.core_cycles(1500);
      u_tap.read_bist_status(done, failed);
      polls++;
    end while (done !== 32'hFFFF_FFFF && polls < 8);
    $display("bist: done 0x%08h fail 0x%08h after %0d polls", done, failed, polls);
    if (done !== 32'hFFFF_FFFF)
      fail($sformatf("bist: done bits 0x%08h after %0d cycles", done, polls * 1500));
    check_tap_bit(IR_BIST_START, 1'b1, "bist_en while set");
    u_tap.write_bit(IR_BIST_START, 1'b0, captured);
  endtask

  // Beats that can stand between the macros and the stream port: the
  // slice's 11 FIFO entries, claimed at the read, the top's lane FIFO and
  // its output and skid registers. A full transpose adds the beats that
  // the crossbar credits cover, counted in half beats.
  function automatic int beats_past_read(logic [1:0] transpose);
    return 11 + UNP_CREDITS + 2 + ((transpose == XPOSE_FULL) ? XBAR_CREDITS / 2 : 0);
  endfunction

  // BIST started under a stalled unpack job, with the stream let go at the
  // Update-DR or one TCK cycle before it, so that reads are in flight when
  // BIST takes the macros. Only beats read before then may leave while it
  // runs, each with its tile's data. After bist_en falls the job ends over
  // what BIST left in the macros, so those beats go unchecked.
  task automatic bist_under_unpack(int index, logic [1:0] transpose, logic early);
    int          buffer;
    int          updated;
    int          taken;
    int          wrong;
    int          left;
    longint      job_cycle;
    longint      update_cycle;
    logic [63:0] data_out;

    buffer = buffer_number(index);
    setup_buffer(buffer, 128 * index, 128);
    pack_random(buffer, FMT_BF16, LAYOUT_FACE, 8);
    wait_traffic("bist packing", 1000);
    u_tap.instruction(IR_BIST_START);

    u_unpack.ready_percent = 0;
    u_clocks.core_cycles(2);
    unpack_tiles(buffer, FMT_BF16, LAYOUT_FACE, transpose, 8);
    job_cycle = u_clocks.core_cycle;
    u_clocks.core_cycles(160);
    // A fork-join here failed to compile in Verilator's split output
    if (early)
      fork
        begin
          repeat (5) @(posedge tck);
          u_unpack.ready_percent = 100;
        end
      join_none
    u_tap.dr_scan(1, 64'd1, data_out);
    u_unpack.ready_percent = 100;
    update_cycle = u_clocks.core_cycle;
    updated      = u_unpack.beats_received;
    wrong        = u_unpack.beat_failures;

    // bist_en passes two synchronizer stages, the top's bist_start register
    // and the slice's start register, so BIST holds the macros from the
    // fourth core edge after the Update-DR on.
    u_clocks.core_cycles(4);
    @(negedge clk_core);
    taken = u_unpack.beats_received;

    repeat (60) @(posedge tck);
    left  = u_unpack.beats_received - taken;
    wrong = u_unpack.beat_failures - wrong;
    $display("bist: %s transpose, Update-DR %0d cycles after the job, %0d beats after it, %0d after BIST took the macros, %0d wrong",
             xpose_name(transpose), update_cycle - job_cycle, u_unpack.beats_received - updated, left, wrong);
    if (left > beats_past_read(transpose))
      fail($sformatf("bist: %s transpose, %0d beats left while BIST held the macros, at most %0d had been read",
                     xpose_name(transpose), left, beats_past_read(transpose)));
    else
      passed_check();

    foreach (u_unpack.expected[i])
      u_unpack.expected[i].check = 1'b0;
    u_tap.dr_scan(1, 64'd0, data_out);
    wait_traffic("bist job after bist_en fell", 2000);
    expect_no_error("bist under unpack");
  endtask

  task automatic test_bist();
    logic [31:0] done, failed;
    run_bist(done, failed);
    if (failed !== 32'h0)
      fail($sformatf("bist: fail bits 0x%08h on fault-free macros", failed));
    else
      passed_check();
    bist_under_unpack(0, XPOSE_FACE, 1'b0);
    bist_under_unpack(1, XPOSE_FULL, 1'b0);
    bist_under_unpack(2, XPOSE_FACE, 1'b1);
    bist_under_unpack(3, XPOSE_FULL, 1'b1);
    bist_under_unpack(0, XPOSE_NONE, 1'b1);
  endtask

  // The stuck bits come from +stuck_at, a comma-separated list of
  // PATH:BIT:VALUE that the macro models read, with PATH naming a slice's
  // bank or staging macro (u_slice_S.u_bank0 and so on).
  function automatic logic [31:0] planted_mask(string list);
    logic [31:0] mask;
    string       entry;
    int          start, slice, macro;
    mask  = '0;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        entry = list.substr(start, i - 1);
        start = i + 1;
        slice = -1;
        macro = -1;
        for (int j = 0; j + 8 < entry.len(); j++)
          if (entry.substr(j, j + 7) == "u_slice_")
            slice = entry.getc(j + 8) - "0";
        for (int j = 0; j + 7 <= entry.len(); j++) begin
          if (entry.substr(j, j + 6) == "u_bank0")  macro = 0;
          if (entry.substr(j, j + 6) == "u_bank1")  macro = 1;
          if (entry.substr(j, j + 7 < entry.len() ? j + 7 : j + 6) == "u_stage0") macro = 2;
          if (entry.substr(j, j + 7 < entry.len() ? j + 7 : j + 6) == "u_stage1") macro = 3;
        end
        if (slice >= 0 && slice < NUM_SLICES && macro >= 0)
          mask[4 * slice + macro] = 1'b1;
      end
    end
    return mask;
  endfunction

  task automatic test_bist_fault();
    string       list;
    logic [31:0] expected, done, failed;
    if (!$value$plusargs("stuck_at=%s", list)) begin
      fail("bist_fault: no +stuck_at list given");
      return;
    end
    expected = planted_mask(list);
    $display("bist_fault: planted %s, expected fail bits 0x%08h", list, expected);
    if ($countones(expected) != 4)
      fail($sformatf("bist_fault: the list names %0d macros, the run needs four", $countones(expected)));
    run_bist(done, failed);
    if (failed !== expected)
      fail($sformatf("bist_fault: fail bits 0x%08h, expected exactly 0x%08h", failed, expected));
    else
      passed_check();
  endtask

  // ----------------------------------------------------------------------
  // ring
  // ----------------------------------------------------------------------

  task automatic test_ring();
    int          buffer, top;
    logic [7:0]  first_tag, second_tag;
    logic [2:0]  status;
    logic [31:0] value;
    logic [63:0] passed;

    buffer = buffer_number(1);
    top    = NUM_BUFFERS - 1;

    // Ring-domain registers, answered in their own slot
    u_ring.check_read(REG_ID, RING_ID_VALUE, 32'hFFFF_FFFF, "ID");
    if (u_ring.last_latency > RING_LOCAL_CYCLES)
      fail($sformatf("ring: ID answered after %0d ring cycles", u_ring.last_latency));
    u_ring.check_read(REG_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS with the link up");
    u_ring.check_read(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH at reset");
    u_ring.write(REG_SCRATCH, 32'hA5A5_5A5A);
    u_ring.check_read(REG_SCRATCH, 32'hA5A5_5A5A, 32'hFFFF_FFFF, "SCRATCH");
    u_ring.write(REG_SCRATCH, 32'h1234_5678);
    u_ring.check_read(REG_SCRATCH, 32'h1234_5678, 32'hFFFF_FFFF, "SCRATCH rewritten");
    u_ring.write(REG_ID, 32'h0);
    u_ring.check_read(REG_ID, RING_ID_VALUE, 32'hFFFF_FFFF, "ID after a write");

    // A write's response carries the written value
    begin
      logic [31:0] echoed;
      u_ring.access(RING_WRITE, REG_SCRATCH, 32'h0BAD_F00D, status, echoed);
      if (status != RING_OK || echoed !== 32'h0BAD_F00D)
        fail($sformatf("ring: write response status %0d data 0x%08h", status, echoed));
    end

    // BUF_CFG at both ends of the range, and a size above 512
    u_ring.write(buf_cfg_addr(0), buf_cfg_value(9'h1FF, 512));
    u_ring.check_read(buf_cfg_addr(0), 32'h0200_01FF, 32'hFFFF_FFFF, "BUF_CFG[0]");
    u_ring.write(buf_cfg_addr(top), 32'hFD00_FE40);
    u_ring.check_read(buf_cfg_addr(top), 32'h0100_0040, 32'hFFFF_FFFF, "BUF_CFG top buffer fields");
    u_ring.write(buf_cfg_addr(top), buf_cfg_value(0, 513));
    u_ring.check_read(buf_cfg_addr(top), 32'h0100_0040, 32'hFFFF_FFFF, "BUF_CFG after a bad size");
    expect_error(ERR_BAD_CFG, "ring BUF_CFG size 513");

    // Jobs, JOB_STATUS and BUF_PTR
    setup_buffer(buffer, 0, 64);
    u_ring.read(REG_UNPACK_JOB, value);
    if (value !== 32'h0)
      fail($sformatf("ring: UNPACK_JOB reads 0x%08h", value));
    begin
      tile_t tiles [$];
      tiles = '{random_tile(FMT_E4M3)};
      remember(buffer, tiles[0], FMT_E4M3, LAYOUT_ROW);
      unpack_tiles(buffer, FMT_E4M3, LAYOUT_ROW, XPOSE_NONE, 1);
      u_clocks.core_cycles(20);
      u_ring.check_read(REG_JOB_STATUS, 32'h00FF_0001, 32'hFFFF_FFFF, "JOB_STATUS with one waiting unpack");
      write_job(REG_PACK_JOB, job_desc(buffer, FMT_E4M3, LAYOUT_ROW, XPOSE_NONE, 1));
      u_pack.push_stream(pack_stream(tiles[0]));
    end
    pack_random(buffer, FMT_BF16, LAYOUT_FACE, 1);
    drain_tiles(buffer, FMT_BF16, 1, 8'h21);
    wait_traffic("ring jobs", 2000);
    u_clocks.core_cycles(20);
    u_ring.check_read(REG_JOB_STATUS, 32'h0, 32'hFFFF_FFFF, "JOB_STATUS idle");
    for (int s = 0; s < NUM_SLICES; s++)
      u_ring.check_read(buf_ptr_addr(buffer, s), 32'h0018_0018, 32'hFFFF_FFFF, "BUF_PTR after two tiles");

    // ERROR: bad descriptors, write 1 to clear, 0 leaves it
    write_job(REG_UNPACK_JOB, job_desc(NUM_BUFFERS, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 1));
    u_clocks.core_cycles(10);
    read_error(value);
    if (value[ERR_BAD_DESC] !== 1'b1)
      fail($sformatf("ring: ERROR 0x%08h after a job for buffer %0d", value, NUM_BUFFERS));
    u_ring.write(REG_ERROR, ~(32'(1) << ERR_BAD_DESC));
    read_error(value);
    if (value[ERR_BAD_DESC] !== 1'b1)
      fail("ring: ERROR.BAD_DESC cleared by a write of 0 to it");
    expect_error(ERR_BAD_DESC, "ring bad buffer");
    write_job(REG_UNPACK_JOB, job_desc(buffer, FMT_BF16, LAYOUT_FACE, 2'd3, 1));
    u_clocks.core_cycles(10);
    expect_error(ERR_BAD_DESC, "ring transpose 3");
    u_ring.write(REG_ERROR, 32'hFFFF_FFFF);
    expect_no_error("ring after clearing");

    // Bad addresses
    u_ring.read(12'h024, value, RING_BAD_ADDR);
    u_ring.read(12'h006, value, RING_BAD_ADDR);
    u_ring.write(12'h0FC, 32'h1, RING_BAD_ADDR);
    u_ring.read(buf_cfg_addr(NUM_BUFFERS), value, RING_BAD_ADDR);
    u_ring.read(buf_ptr_addr(NUM_BUFFERS, 0), value, RING_BAD_ADDR);
    u_ring.read(buf_ptr_addr(top, 7), value);

    // BUSY: a second core request while one is pending; a ring register
    // is still served
    first_tag  = u_ring.take_tag();
    second_tag = u_ring.take_tag();
    u_ring.send_pair(u_ring.packet(0, RING_READ, RING_OK, first_tag, REG_JOB_STATUS, 32'h0),
                     u_ring.packet(0, RING_READ, RING_OK, second_tag, buf_cfg_addr(0), 32'h0));
    u_ring.wait_response(second_tag, buf_cfg_addr(0), status, value, "second core read");
    if (status != RING_BUSY)
      fail($sformatf("ring: second core request answered %s, expected BUSY", u_ring.status_name(status)));
    else
      passed_check();
    u_ring.wait_response(first_tag, REG_JOB_STATUS, status, value, "first core read");
    if (status != RING_OK)
      fail($sformatf("ring: first core request answered %s", u_ring.status_name(status)));
    first_tag  = u_ring.take_tag();
    second_tag = u_ring.take_tag();
    u_ring.send_pair(u_ring.packet(0, RING_READ, RING_OK, first_tag, REG_ERROR, 32'h0),
                     u_ring.packet(0, RING_READ, RING_OK, second_tag, REG_ID, 32'h0));
    u_ring.wait_response(second_tag, REG_ID, status, value, "ring read behind a core read");
    if (status != RING_OK || value !== RING_ID_VALUE)
      fail($sformatf("ring: ID behind a pending core read answered %s 0x%08h", u_ring.status_name(status), value));
    u_ring.wait_response(first_tag, REG_ERROR, status, value, "core read ahead of a ring read");

    // Packets for other nodes and responses pass through
    u_ring.passed_packets.delete();
    passed = u_ring.packet(3, RING_WRITE, RING_OK, 8'hE1, REG_SCRATCH, 32'hFEED_0003);
    u_ring.send(passed);
    u_clocks.ring_cycles(4);
    if (u_ring.passed_packets.size() != 1)
      fail($sformatf("ring: %0d packets passed for a request with hop 3", u_ring.passed_packets.size()));
    else if (u_ring.passed_packets[0] !== (passed - (64'd1 << RING_HOP_LSB)))
      fail($sformatf("ring: hop 3 request left as %h", u_ring.passed_packets[0]));
    else
      passed_check();
    u_ring.check_read(REG_SCRATCH, 32'h0BAD_F00D, 32'hFFFF_FFFF, "SCRATCH after a packet for another node");
    passed = u_ring.packet(0, RING_RESPONSE, RING_OK, 8'hE2, REG_ID, 32'h1357_9BDF);
    u_ring.send(passed);
    u_clocks.ring_cycles(4);
    if (!u_ring.responses.exists(8'hE2) || u_ring.responses[8'hE2].data !== 32'h1357_9BDF)
      fail("ring: a passing response did not leave unchanged");
    else
      passed_check();

    // pck_last on beat 7 of a tile sets PACK_LAST. The slices keep their own
    // flags until reset, so this comes last.
    begin
      stream_t stream;
      stream = pack_stream(random_tile(FMT_BF16));
      setup_buffer(buffer, 0, 64);
      write_job(REG_PACK_JOB, job_desc(buffer, FMT_BF16, LAYOUT_FACE, XPOSE_NONE, 1));
      for (int k = 0; k < 16; k++)
        u_pack.queue.push_back('{last: k == 7 || k == 15, data: stream[k]});
      wait_traffic("ring pck_last mismatch", 300);
      u_clocks.core_cycles(20);
      expect_error(ERR_PACK_LAST, "ring pck_last on beat 7");
    end
  endtask
