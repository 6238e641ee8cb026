// ----------------------------------------------------------------------
// dmu_tb_pack_source.sv  Pack stream source with random gaps
// ----------------------------------------------------------------------

module dmu_tb_pack_source
  import dmu_pkg::*;
  import dmu_tb_pkg::*;
(
  input  logic          clk_core,
  output logic          pck_valid,
  input  logic          pck_ready,
  output logic [1023:0] pck_data,
  output logic          pck_last
);

  typedef struct packed {
    logic          last;
    logic [1023:0] data;
  } beat_t;

  // ----------------------------------------------------------------------
  // Controls and records
  // ----------------------------------------------------------------------

  int      valid_percent;
  int      offer_limit;
  beat_t   queue [$];
  int      beats_offered;
  int      beats_accepted;
  longint  last_times [$];
  longint  cycle;

  initial begin
    valid_percent  = 100;
    offer_limit    = 32'h7FFF_FFFF;
    beats_offered  = 0;
    beats_accepted = 0;
    cycle          = 0;
    pck_valid      = 1'b0;
    pck_data       = '0;
    pck_last       = 1'b0;
  end

  // ----------------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------------

  // A beat once offered stays on the port until it is taken.
  always @(posedge clk_core) begin
    beat_t beat;
    cycle <= cycle + 1;
    if (pck_valid && pck_ready === 1'b1) begin
      beats_accepted++;
      if (pck_last)
        last_times.push_back(cycle);
    end
    if (!pck_valid || pck_ready === 1'b1) begin
      if (queue.size() > 0 && $urandom_range(99) < valid_percent && beats_offered < offer_limit) begin
        beat = queue.pop_front();
        beats_offered++;
        pck_valid <= 1'b1;
        pck_data  <= beat.data;
        pck_last  <= beat.last;
      end
      else begin
        pck_valid <= 1'b0;
        pck_last  <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Test tasks
  // ----------------------------------------------------------------------

  typedef beat_t tile_beats_t [$];

  // Built out of line and appended whole, as in the unpack sink.
  function automatic tile_beats_t tile_beats(dmu_ref_pkg::stream_t stream);
    /*verilator no_inline_task*/
    tile_beats_t beats;
    for (int k = 0; k < 16; k++)
      beats.push_back('{last: k == 15, data: stream[k]});
    return beats;
  endfunction

  task automatic push_stream(dmu_ref_pkg::stream_t stream);
    queue = {queue, tile_beats(stream)};
  endtask

  function automatic int pending();
    return queue.size() + (pck_valid ? 1 : 0);
  endfunction

  // Take back every beat not yet accepted, as a sender does at reset.
  task automatic flush();
    queue.delete();
    @(posedge clk_core);
    pck_valid <= 1'b0;
    pck_last  <= 1'b0;
  endtask

endmodule
