// ----------------------------------------------------------------------
// dmu_noc.sv           NoC fill and drain ports
// ----------------------------------------------------------------------

module dmu_noc
  import dmu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              port_rst_n,
  input  logic                              scan_en,

  // NoC fill, router to DMU
  input  logic                              noc_in_active,
  input  logic                              noc_in_valid,
  input  logic [NOC_BITS-1:0]               noc_in_data,
  input  logic [NOC_HDR_BITS-1:0]           noc_in_hdr,
  output logic                              noc_in_credit,

  // NoC drain, DMU to router
  output logic                              noc_out_active,
  output logic                              noc_out_valid,
  output logic [NOC_BITS-1:0]               noc_out_data,
  output logic [NOC_HDR_BITS-1:0]           noc_out_hdr,
  input  logic                              noc_out_credit,

  // Fill rows to the slices
  output logic [NUM_SLICES-1:0]             fill_valid,
  output logic [NUM_SLICES-1:0][4:0]        fill_buf,
  output logic [NUM_SLICES-1:0]             fill_last,
  output logic [NUM_SLICES-1:0][127:0]      fill_data,
  input  logic [NUM_SLICES-1:0]             fill_credit,

  // Drain rows from the slices
  input  logic [NUM_SLICES-1:0]             drain_valid,
  input  logic [NUM_SLICES-1:0][127:0]      drain_data,
  input  logic [NUM_SLICES-1:0]             drain_last,
  output logic [NUM_SLICES-1:0]             drain_credit,

  // Drain jobs
  input  logic                              drain_job_valid,
  input  logic [DESC_BITS-1:0]              drain_job_desc,

  // Status and errors
  output logic                              link_up,
  output logic                              error_fill_last,
  output logic                              error_drain
);

  localparam int NS    = NUM_SLICES;
  localparam int PAIRS = NUM_SLICES / 2;

  // Flits in a tile less one: four for each row a slice holds
  function automatic logic [5:0] last_flit(input logic [1:0] format);
    unique case (format)
      FMT_BF16: last_flit = 6'(4 * ROWS_BF16 - 1);
      FMT_BFP8: last_flit = 6'(4 * ROWS_BFP8 - 1);
      default:  last_flit = 6'(4 * ROWS_FP8 - 1);
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Link
  // ----------------------------------------------------------------------

  logic active_q;
  logic link;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      active_q <= 1'b0;
    end else begin
      active_q <= 1'b1;
    end
  end

  assign noc_out_active = active_q;
  assign link           = noc_out_active && noc_in_active;

  // Drain decisions take the registered link, which keeps the port off
  // their path. A flit sent as the link drops is lost either way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= link;
    end
  end

  // ----------------------------------------------------------------------
  // Fill input queue and its credits
  // ----------------------------------------------------------------------

  localparam int FILL_COUNT_BITS = $clog2(NOC_FILL_DEPTH + 1);

  logic                       fill_push;
  logic                       fill_pop;
  logic                       fill_not_empty;
  logic [NOC_BITS+7:0]        fill_head;
  logic [FILL_COUNT_BITS-1:0] fill_count;
  logic [FILL_COUNT_BITS-1:0] credits_owed;

  assign fill_push = noc_in_valid && link;

  dmu_wide_fifo #(
    .WIDTH (NOC_BITS + 8),
    .DEPTH (NOC_FILL_DEPTH)
  ) u_fill_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (fill_push),
    .push_data  ({noc_in_hdr[7:0], noc_in_data}),
    .pop        (fill_pop),
    .head_data  (fill_head),
    .head_valid (fill_not_empty),
    .count      (fill_count)
  );

  logic credit_send;
  logic credit_q;

  assign credit_send   = (credits_owed != '0);
  assign noc_in_credit = credit_q;

  // The queue keeps its flits across a link drop, because each of them
  // counted. While the link is down the owed credits track the free
  // entries, so the router gets back exactly the room it lost.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      credits_owed <= FILL_COUNT_BITS'(NOC_FILL_DEPTH);
      credit_q     <= 1'b0;
    end else if (!link) begin
      credits_owed <= FILL_COUNT_BITS'(NOC_FILL_DEPTH) - fill_count + FILL_COUNT_BITS'(fill_pop);
      credit_q     <= 1'b0;
    end else begin
      credit_q     <= credit_send;
      if (credit_send && !fill_pop) begin
        credits_owed <= credits_owed - 1'b1;
      end else if (!credit_send && fill_pop) begin
        credits_owed <= credits_owed + 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Fill rows to slice pairs, flit k to pair k mod 4
  // ----------------------------------------------------------------------

  logic [5:0]                            fill_flit;
  logic [1:0]                            fill_pair;
  logic [5:0]                            fill_end;
  logic                                  fill_head_last;
  logic [NS-1:0][$clog2(FILL_CREDITS+1)-1:0] fill_credits;
  logic [PAIRS-1:0]                      pair_ready;
  logic [NS-1:0]                         fill_send;

  assign fill_pair      = fill_flit[1:0];
  assign fill_end       = last_flit(fill_head[NOC_BITS+HDR_FMT_LSB +: 2]);
  assign fill_head_last = fill_head[NOC_BITS+HDR_LAST_BIT];

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair_ready
    assign pair_ready[p] = (fill_credits[p] != '0) && (fill_credits[p+PAIRS] != '0);
  end

  assign fill_pop = fill_not_empty && pair_ready[fill_pair];

  for (genvar s = 0; s < NS; s++) begin : g_fill_send
    assign fill_send[s] = fill_pop && (fill_pair == 2'(s % PAIRS));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_flit       <= '0;
      error_fill_last <= 1'b0;
    end else begin
      error_fill_last <= fill_pop && (fill_head_last != (fill_flit == fill_end));
      if (fill_pop) begin
        fill_flit <= (fill_head_last || fill_flit == fill_end) ? 6'd0 : fill_flit + 1'b1;
      end
    end
  end

  // Per-slice credit counters, from credits captured on their way back
  // from the far slices
  logic [NS-1:0] fill_credit_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_credit_back <= '0;
    end else begin
      fill_credit_back <= fill_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < NS; s++) begin
        fill_credits[s] <= ($clog2(FILL_CREDITS+1))'(FILL_CREDITS);
      end
    end else begin
      for (int s = 0; s < NS; s++) begin
        if (fill_send[s] && !fill_credit_back[s]) begin
          fill_credits[s] <= fill_credits[s] - 1'b1;
        end else if (!fill_send[s] && fill_credit_back[s]) begin
          fill_credits[s] <= fill_credits[s] + 1'b1;
        end
      end
    end
  end

  // One row register for each row of slices: slices 0 to 3 take the low
  // half of a flit and slices 4 to 7 the high half.
  logic [NS-1:0]     fill_row_valid;
  logic [1:0][127:0] fill_row_data;
  logic [4:0]        fill_row_buf;
  logic              fill_row_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_row_valid <= '0;
    end else begin
      fill_row_valid <= fill_send;
    end
  end

  always_ff @(posedge clk) begin
    fill_row_data[0] <= fill_head[127:0];
    fill_row_data[1] <= fill_head[255:128];
    fill_row_buf     <= fill_head[NOC_BITS+HDR_BUF_LSB +: 5];
    fill_row_last    <= (fill_flit[5:2] == fill_end[5:2]);
  end

  // A register between each two columns of a row drives the fill ports of
  // both slices, since a row register cannot reach four slices across the
  // die in one cycle. Each slice takes the row only in the cycle of its own
  // valid, so the two slices can share the register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= fill_row_valid;
    end
  end

  for (genvar g = 0; g < NS / 2; g++) begin : g_fill_out
    localparam int LEFT = 2 * g;

    logic         group_clk;
    logic [127:0] data_n;
    logic [4:0]   buf_n;
    logic         last_n;

    dmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_row_valid[LEFT] || fill_row_valid[LEFT+1]),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    // Held inverted, because the kit's flops have only an inverted output:
    // the row register's output then feeds these flops and their outputs
    // feed the slices, with no inverter on either side.
    always_ff @(posedge group_clk) begin
      data_n <= ~fill_row_data[LEFT / PAIRS];
      buf_n  <= ~fill_row_buf;
      last_n <= ~fill_row_last;
    end

    for (genvar k = 0; k < 2; k++) begin : g_slice
      assign fill_data[LEFT+k] = ~data_n;
      assign fill_buf[LEFT+k]  = ~buf_n;
      assign fill_last[LEFT+k] = ~last_n;
    end
  end

  // ----------------------------------------------------------------------
  // Drain FIFOs, one beside each slice, and the row buses
  // ----------------------------------------------------------------------

  // Each row's bus is a chain of registers from its east slice to the
  // port. All eight FIFOs load their stages at once, and the four flits
  // then leave pair 0 first, one a send, so that every stage is a register
  // and the flits still keep the order of the fill.
  logic                 drain_load;
  logic                 drain_send;
  logic [NS-1:0][128:0] drain_bus;

  dmu_noc_drain u_drain_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .drain_valid  (drain_valid[0]),
    .drain_data   (drain_data[0]),
    .drain_last   (drain_last[0]),
    .drain_credit (drain_credit[0]),
    .load         (drain_load),
    .shift        (drain_send),
    .bus_in       (drain_bus[1]),
    .bus_out      (drain_bus[0])
  );

  dmu_noc_drain u_drain_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .drain_valid  (drain_valid[1]),
    .drain_data   (drain_data[1]),
    .drain_last   (drain_last[1]),
    .drain_credit (drain_credit[1]),
    .load         (drain_load),
    .shift        (drain_send),
    .bus_in       (drain_bus[2]),
    .bus_out      (drain_bus[1])
  );

  dmu_noc_drain u_drain_2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .drain_valid  (drain_valid[2]),
    .drain_data   (drain_data[2]),
    .drain_last   (drain_last[2]),
    .drain_credit (drain_credit[2]),
    .load         (drain_load),
    .shift        (drain_send),
    .bus_in       (drain_bus[3]),
    .bus_out      (drain_bus[2])
  );

  dmu_noc_drain u_drain_3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .drain_valid  (drain_valid[3]),
    .drain_data   (drain_data[3]),
    .drain_last   (drain_last[3]),
    .drain_credit (drain_credit[3]),
    .load         (drain_load),
    .shift        (drain_send),
    .bus_in       (129'd0),
    .bus_out      (drain_bus[3])
  );

  dmu_noc_drain u_drain_4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .drain_valid  (drain_valid[4]),
    .drain_data   (drain_data[4]),
    .drain_last   (drain_last[4]),
    .drain_credit (drain_credit[4]),
    .load         (drain_load),
    .shift        (drain_send),
    .bus_in       (drain_bus[5]),
    .bus_out      (drain_bus[4])
  );

  dmu_noc_drain u_drain_5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .drain_valid  (drain_valid[5]),
    .drain_data   (drain_data[5]),
    .drain_last   (drain_last[5]),
    .drain_credit (drain_credit[5]),
    .load         (drain_load),
    .shift        (drain_send),
    .bus_in       (drain_bus[6]),
    .bus_out      (drain_bus[5])
  );

  dmu_noc_drain u_drain_6 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .drain_valid  (drain_valid[6]),
    .drain_data   (drain_data[6]),
    .drain_last   (drain_last[6]),
    .drain_credit (drain_credit[6]),
    .load         (drain_load),
    .shift        (drain_send),
    .bus_in       (drain_bus[7]),
    .bus_out      (drain_bus[6])
  );

  dmu_noc_drain u_drain_7 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .drain_valid  (drain_valid[7]),
    .drain_data   (drain_data[7]),
    .drain_last   (drain_last[7]),
    .drain_credit (drain_credit[7]),
    .load         (drain_load),
    .shift        (drain_send),
    .bus_in       (129'd0),
    .bus_out      (drain_bus[7])
  );

  // Rows held in each FIFO
  logic [NS-1:0][$clog2(DRAIN_CREDITS+1)-1:0] drain_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else begin
      for (int s = 0; s < NS; s++) begin
        if (drain_valid[s] && !drain_load) begin
          drain_count[s] <= drain_count[s] + 1'b1;
        end else if (!drain_valid[s] && drain_load) begin
          drain_count[s] <= drain_count[s] - 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Drain jobs
  // ----------------------------------------------------------------------

  logic        job_not_empty;
  logic        job_pop;
  logic [22:0] job_head;
  logic        job_active;
  logic [4:0]  job_buf;
  logic [1:0]  job_format;
  logic [7:0]  job_tiles;
  logic [7:0]  job_tag;
  logic [5:0]  drain_flit;
  logic [5:0]  drain_end;
  logic        tile_end;

  dmu_fifo #(
    .WIDTH (23),
    .DEPTH (4)
  ) u_job_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (drain_job_valid),
    .push_data  ({drain_job_desc[DESC_TAG_LSB +: 8], drain_job_desc[DESC_TILES_LSB +: 8],
                  drain_job_desc[DESC_FMT_LSB +: 2], drain_job_desc[DESC_BUF_LSB +: 5]}),
    .pop        (job_pop),
    .head_data  (job_head),
    .head_valid (job_not_empty),
    .full       (),
    .count      ()
  );

  logic [7:0] head_tiles;

  assign job_pop    = job_not_empty && !job_active;
  assign head_tiles = job_head[14:7];

  // ----------------------------------------------------------------------
  // Drain flits, flit k from pair k mod 4
  // ----------------------------------------------------------------------

  logic [5:0] out_credits;
  logic       row_last;
  logic [2:0] chain_flits;
  logic       load_active;
  logic [3:0] load_row;
  logic [7:0] load_tiles;
  logic       job_ends;
  logic       load_ends;

  assign drain_end  = last_flit(job_format);
  assign tile_end   = (drain_flit == drain_end);
  assign row_last   = (drain_flit[5:2] == drain_end[5:2]);
  assign drain_send = job_active && link_up && (out_credits != '0) && (chain_flits != '0);
  assign job_ends   = drain_send && tile_end && (job_tiles == 8'd0);
  assign load_ends  = drain_load && (load_row == drain_end[5:2]) && (load_tiles == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      drain_flit <= '0;
    end else if (job_pop) begin
      job_active <= 1'b1;
      drain_flit <= '0;
    end else if (drain_send) begin
      drain_flit <= tile_end ? 6'd0 : drain_flit + 1'b1;
      if (job_ends) begin
        job_active <= 1'b0;
      end
    end
  end

  // Flits held in the chain of stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_flits <= '0;
    end else if (drain_load) begin
      chain_flits <= 3'(PAIRS);
    end else if (drain_send) begin
      chain_flits <= chain_flits - 1'b1;
    end
  end

  // Load decision, one cycle ahead
  //
  // The load steers the stage multiplexers of all eight FIFOs across the
  // die, so it leaves a register. Its input repeats the load rule on the
  // next values of the counts, the chain and the send, which are exact
  // copies of what those registers take at this edge.
  logic          load_active_next;
  logic          job_active_next;
  logic [2:0]    chain_flits_next;
  logic          credits_next;
  logic          send_next;
  logic          chain_free_next;
  logic [NS-1:0] held_next;

  assign load_active_next = job_pop || (load_active && !load_ends);
  assign job_active_next  = job_pop || (job_active && !job_ends);
  assign chain_flits_next = drain_load ? 3'(PAIRS) : chain_flits - 3'(drain_send);
  assign credits_next     = link && (noc_out_credit || (out_credits > 6'd1) || ((out_credits == 6'd1) && !drain_send));
  assign send_next        = job_active_next && link && credits_next && (chain_flits_next != 3'd0);
  assign chain_free_next  = (chain_flits_next == 3'd0) || ((chain_flits_next == 3'd1) && send_next);

  for (genvar s = 0; s < NS; s++) begin : g_held_next
    assign held_next[s] = drain_valid[s] || (drain_count[s] > 2'd1) || ((drain_count[s] == 2'd1) && !drain_load);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_load <= 1'b0;
    end else begin
      drain_load <= load_active_next && chain_free_next && (&held_next);
    end
  end

  // Rows of the job still to load, a tile of R rows at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_row    <= '0;
    end else if (job_pop) begin
      load_active <= 1'b1;
      load_row    <= '0;
    end else if (drain_load) begin
      if (load_row == drain_end[5:2]) begin
        load_row <= '0;
        if (load_ends) begin
          load_active <= 1'b0;
        end
      end else begin
        load_row <= load_row + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      load_tiles <= head_tiles;
    end else if (drain_load && load_row == drain_end[5:2]) begin
      load_tiles <= load_tiles - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      {job_tag, job_tiles, job_format, job_buf} <= job_head;
    end else if (drain_send && tile_end) begin
      job_tiles <= job_tiles - 1'b1;
    end
  end

  // Router credits, dropped with the link
  always_ff @(posedge clk) begin
    if (!rst_n || !link) begin
      out_credits <= '0;
    end else if (noc_out_credit && !drain_send) begin
      out_credits <= out_credits + 1'b1;
    end else if (!noc_out_credit && drain_send) begin
      out_credits <= out_credits - 1'b1;
    end
  end

  // Send and header, a cycle behind to meet the chain
  //
  // The stages take each load and send a cycle after the decision, so the
  // flit of a send stands at the head of the chain a cycle later.
  //
  // A flit decided before an edge at which the link is down is withdrawn
  // there, in this register and in the output register. The router dropped
  // the credit that the flit was decided on, and a drop of one or two
  // cycles would otherwise let the flit leave at the first edges after it.
  logic                    send_q;
  logic                    row_last_q;
  logic [NOC_HDR_BITS-1:0] hdr_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n || !link) begin
      send_q <= 1'b0;
    end else begin
      send_q <= drain_send;
    end
  end

  always_ff @(posedge clk) begin
    row_last_q <= row_last;
    hdr_q      <= {job_tag, tile_end, job_format, job_buf};
  end

  // Output register
  logic out_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n || !link) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= send_q;
    end
  end

  // Last-row check, also on a withdrawn flit
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      error_drain <= 1'b0;
    end else begin
      error_drain <= send_q && ((drain_bus[0][128] != row_last_q) || (drain_bus[PAIRS][128] != row_last_q));
    end
  end

  // Held inverted like the fill registers, so that neither the bus stage
  // nor the port needs an inverter.
  logic [NOC_BITS-1:0]     out_data_n;
  logic [NOC_HDR_BITS-1:0] out_hdr_n;

  always_ff @(posedge clk) begin
    out_data_n <= ~{drain_bus[PAIRS][127:0], drain_bus[0][127:0]};
    out_hdr_n  <= ~hdr_q;
  end

  assign noc_out_data = ~out_data_n;
  assign noc_out_hdr  = ~out_hdr_n;

  assign noc_out_valid = out_valid_q;

endmodule
