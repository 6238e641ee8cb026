// ----------------------------------------------------------------------
// dmu_tb_noc.sv        NoC router model with link-active and credits
// ----------------------------------------------------------------------

module dmu_tb_noc
  import dmu_pkg::*;
  import dmu_tb_pkg::*;
(
  input  logic         clk_core,
  input  logic         judge,

  // Fill, router to DMU
  output logic         noc_in_active,
  output logic         noc_in_valid,
  output logic [255:0] noc_in_data,
  output logic [15:0]  noc_in_hdr,
  input  logic         noc_in_credit,

  // Drain, DMU to router
  input  logic         noc_out_active,
  input  logic         noc_out_valid,
  input  logic [255:0] noc_out_data,
  input  logic [15:0]  noc_out_hdr,
  output logic         noc_out_credit
);

  typedef struct packed {
    logic [15:0]  header;
    logic [255:0] data;
  } flit_t;

  // ----------------------------------------------------------------------
  // Controls set by the tests
  // ----------------------------------------------------------------------

  logic  router_active;
  int    drop_edges;
  int    fill_percent;
  int    drain_percent;
  logic  drain_data_check;
  flit_t fill_queue [$];
  flit_t drain_expected [$];

  // ----------------------------------------------------------------------
  // State seen by the tests
  // ----------------------------------------------------------------------

  logic    link_up;
  int      fill_credits;
  int      credits_since_up;
  int      flits_sent;
  int      flits_kept;
  int      drain_lost;
  int      drain_granted;
  int      drain_buffered;
  int      drain_received;
  longint  fill_tile_times [$];
  longint  cycle;
  longint  up_cycle;

  // Fill flits that the DMU may still hold in its queue, at most
  int      fill_held;
  int      held_at_up;
  int      flits_since_up;

  // Drain flits lost in the drops since the last flit received
  int      drop_losses;
  int      drop_allowance;
  int      drop_length;

  initial begin
    router_active    = 1'b1;
    drop_edges       = 0;
    fill_percent     = 100;
    drain_percent    = 100;
    drain_data_check = 1'b1;
    noc_in_active    = 1'b0;
    noc_in_valid     = 1'b0;
    noc_in_data      = '0;
    noc_in_hdr       = '0;
    noc_out_credit   = 1'b0;
    link_up          = 1'b0;
    fill_credits     = 0;
    credits_since_up = 0;
    flits_sent       = 0;
    flits_kept       = 0;
    drain_lost       = 0;
    drain_granted    = 0;
    drain_buffered   = 0;
    drain_received   = 0;
    cycle            = 0;
    up_cycle         = 0;
    fill_held        = 0;
    held_at_up       = 0;
    flits_since_up   = 0;
    drop_losses      = 0;
    drop_allowance   = 0;
    drop_length      = 0;
  end

  // ----------------------------------------------------------------------
  // Link, credits and both directions
  // ----------------------------------------------------------------------

  // Every count follows the values sampled at the edge, so a credit or a
  // flit counts only in a cycle where both active signals were high, as it
  // does for the DMU.
  always @(posedge clk_core) begin
    logic  link;
    flit_t flit;
    cycle <= cycle + 1;
    link = noc_in_active && noc_out_active === 1'b1;

    // Link state. The DMU gives a fill credit for each free entry of its
    // queue one a cycle from the cycle after the link's first, so credit k
    // counts at edge k after it. Only the entries that the DMU cannot be
    // holding are known to be free.
    if (link && !link_up) begin
      up_cycle       = cycle;
      held_at_up     = fill_held;
      flits_since_up = 0;
    end
    if (!link && link_up) begin
      drop_length = 0;
      if (drain_expected.size() > 0)
        drop_allowance += 3;
    end
    if (!link)
      drop_length++;
    if (link && noc_in_credit === 1'b1 && credits_since_up < NOC_FILL_DEPTH - held_at_up) begin
      if (cycle - up_cycle != longint'(credits_since_up + 1)) begin
        if (judge)
          fail($sformatf("noc: fill credit %0d after link-up came %0d cycles after the link's first cycle",
                         credits_since_up + 1, cycle - up_cycle));
      end
      else
        passed_check();
    end
    if (!link) begin
      fill_credits     = 0;
      drain_granted    = 0;
      credits_since_up = 0;
    end
    // A flit presented at an edge without the link stays with the router.
    if (noc_in_valid) begin
      if (link) begin
        flits_sent++;
        flits_since_up++;
        if (noc_in_hdr[HDR_LAST_BIT])
          fill_tile_times.push_back(cycle);
      end
      else begin
        fill_queue.push_front('{header: noc_in_hdr, data: noc_in_data});
        flits_kept++;
      end
    end

    // Fill credits
    if (link && noc_in_credit === 1'b1) begin
      fill_credits++;
      credits_since_up++;
      if (judge && fill_credits > NOC_FILL_DEPTH)
        fail($sformatf("noc: %0d fill credits held, more than the depth of %0d", fill_credits, NOC_FILL_DEPTH));
    end
    if (judge && $isunknown(noc_in_credit))
      fail("noc: noc_in_credit is unknown");
    if (link) begin
      fill_held = held_at_up + flits_since_up;
      if (fill_held > NOC_FILL_DEPTH + flits_since_up - credits_since_up)
        fill_held = NOC_FILL_DEPTH + flits_since_up - credits_since_up;
    end
    // The DMU's side goes down only in its reset, which empties the queue
    if (noc_out_active !== 1'b1)
      fill_held = 0;

    // Drain flits. A flit needs a credit counted at an earlier edge, since
    // the DMU cannot have decided it on a credit that counts with it.
    if (judge && $isunknown(noc_out_valid))
      fail("noc: noc_out_valid is unknown");
    // A drain flit at an edge without the link is lost, and so are the
    // flits that the DMU withdraws there, at most three for each drop. The
    // drain goes on with the next flit.
    if (judge && !link && noc_out_valid === 1'b1 && drain_expected.size() > 0) begin
      void'(drain_expected.pop_front());
      drain_lost++;
      drop_losses++;
    end
    if (judge && link && noc_out_valid === 1'b1 && drop_allowance > 0) begin
      while (drain_expected.size() > 1 && drop_losses < drop_allowance
             && (noc_out_hdr !== drain_expected[0].header || noc_out_data !== drain_expected[0].data)) begin
        void'(drain_expected.pop_front());
        drain_lost++;
        drop_losses++;
      end
      if (drop_losses > drop_allowance)
        fail($sformatf("noc: %0d drain flits lost in %0d link drops", drop_losses, drop_allowance / 3));
      drop_losses    = 0;
      drop_allowance = 0;
    end
    if (judge && link && noc_out_valid === 1'b1) begin
      if (drain_granted == 0)
        fail($sformatf("noc: drain flit sent without a credit, %0d cycles after link-up (last drop %0d cycles)",
                       cycle - up_cycle, drop_length));
      else
        drain_granted--;
      drain_buffered++;
      drain_received++;
      if (drain_expected.size() == 0)
        fail($sformatf("noc: unexpected drain flit, header %04h", noc_out_hdr));
      else begin
        flit = drain_expected.pop_front();
        if (noc_out_hdr !== flit.header)
          fail($sformatf("noc: drain flit %0d header %04h, expected %04h",
                         drain_received - 1, noc_out_hdr, flit.header));
        else if (drain_data_check && noc_out_data !== flit.data)
          fail($sformatf("noc: drain flit %0d data\n  got      %h\n  expected %h",
                         drain_received - 1, noc_out_data, flit.data));
        else
          passed_check();
      end
    end
    if (link && noc_out_credit)
      drain_granted++;

    // Router output buffer drains at its own rate
    if (drain_buffered > 0 && $urandom_range(99) < drain_percent)
      drain_buffered--;

    // Next cycle's outputs
    noc_in_active <= router_active && drop_edges == 0;
    if (drop_edges > 0)
      drop_edges--;
    if (link && router_active && fill_credits > 0 && fill_queue.size() > 0
        && $urandom_range(99) < fill_percent) begin
      flit = fill_queue.pop_front();
      fill_credits--;
      noc_in_valid <= 1'b1;
      noc_in_data  <= flit.data;
      noc_in_hdr   <= flit.header;
    end
    else begin
      noc_in_valid <= 1'b0;
      noc_in_data  <= '0;
      noc_in_hdr   <= '0;
    end
    noc_out_credit <= link && router_active
                      && drain_granted + drain_buffered < NOC_ROUTER_DEPTH;
    link_up <= link;
  end

  // ----------------------------------------------------------------------
  // Test tasks
  // ----------------------------------------------------------------------

  // The link is down at exactly the given number of edges. noc_in_active
  // falls at the model's next edge, and a count of zero ends a drop there.
  task automatic drop_link(int edges);
    drop_edges = edges;
  endtask

  task automatic wait_idle(int limit, output logic done);
    int waited;
    waited = 0;
    while ((fill_queue.size() > 0 || drain_expected.size() > 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    done = fill_queue.size() == 0 && drain_expected.size() == 0;
  endtask

endmodule
