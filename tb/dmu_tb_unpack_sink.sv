// ----------------------------------------------------------------------
// dmu_tb_unpack_sink.sv  Unpack stream sink and its scoreboard
// ----------------------------------------------------------------------

module dmu_tb_unpack_sink
  import dmu_pkg::*;
  import dmu_tb_pkg::*;
(
  input  logic          clk_core,
  input  logic          judge,
  input  logic          unp_valid,
  output logic          unp_ready,
  input  logic [1023:0] unp_data,
  input  logic          unp_last
);

  typedef struct packed {
    logic          last;
    logic          check;
    logic [1023:0] data;
    logic [31:0]   label;
  } beat_t;

  // ----------------------------------------------------------------------
  // Controls and records
  // ----------------------------------------------------------------------

  int      ready_percent;
  int      take_limit;
  beat_t   expected [$];
  int      beats_received;
  int      beat_failures;
  longint  last_times [$];
  longint  first_times [$];
  longint  cycle;
  logic    tile_open;

  initial begin
    ready_percent  = 100;
    take_limit     = 32'h7FFF_FFFF;
    beats_received = 0;
    beat_failures  = 0;
    cycle          = 0;
    tile_open      = 1'b0;
    unp_ready      = 1'b0;
  end

  // ----------------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------------

  function automatic string describe(logic [31:0] label);
    return $sformatf("job %0d tile %0d beat %0d", label[31:16], label[15:4], label[3:0]);
  endfunction

  // Name the first differing elements by lane and element, which points
  // straight at a slice.
  function automatic void compare(beat_t want);
    int    shown;
    string text;
    if (unp_last !== want.last) begin
      beat_failures++;
      fail($sformatf("unpack: %s unp_last %b, expected %b", describe(want.label), unp_last, want.last));
    end
    if (!want.check || unp_data === want.data) begin
      passed_check();
      return;
    end
    beat_failures++;
    shown = 0;
    text  = "";
    for (int s = 0; s < NUM_SLICES; s++)
      for (int e = 0; e < 8; e++)
        if (unp_data[128*s + 16*e +: 16] !== want.data[128*s + 16*e +: 16] && shown < 6) begin
          text = {text, $sformatf(" lane %0d element %0d: %04h not %04h;", s, e,
                                  unp_data[128*s + 16*e +: 16], want.data[128*s + 16*e +: 16])};
          shown++;
        end
    fail($sformatf("unpack: %s differs:%s", describe(want.label), text));
  endfunction

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (judge && $isunknown(unp_valid))
      fail("unpack: unp_valid is unknown");
    if (judge && unp_valid === 1'b1 && unp_ready) begin
      beats_received++;
      if (!tile_open)
        first_times.push_back(cycle);
      tile_open = !unp_last;
      if (unp_last)
        last_times.push_back(cycle);
      if (expected.size() == 0)
        fail($sformatf("unpack: unexpected beat, last %b", unp_last));
      else
        compare(expected.pop_front());
    end
    unp_ready <= $urandom_range(99) < ready_percent && beats_received < take_limit;
  end

  // ----------------------------------------------------------------------
  // Test tasks
  // ----------------------------------------------------------------------

  typedef beat_t tile_beats_t [$];

  // The beats of a tile are built out of line and appended whole, because
  // the bench build would otherwise compile the 16 pushes at every call.
  function automatic tile_beats_t tile_beats(dmu_ref_pkg::stream_t stream, int job, int tile, logic check);
    /*verilator no_inline_task*/
    tile_beats_t beats;
    for (int k = 0; k < 16; k++)
      beats.push_back('{last: k == 15, check: check, data: stream[k], label: {16'(job), 12'(tile), 4'(k)}});
    return beats;
  endfunction

  task automatic expect_stream(dmu_ref_pkg::stream_t stream, int job, int tile, logic check = 1'b1);
    expected = {expected, tile_beats(stream, job, tile, check)};
  endtask

  function automatic void flush();
    expected.delete();
    tile_open = 1'b0;
  endfunction

endmodule
