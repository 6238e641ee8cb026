// ----------------------------------------------------------------------
// dmu_tb_ring.sv       Register-ring master and response monitor
// ----------------------------------------------------------------------

module dmu_tb_ring
  import dmu_pkg::*;
  import dmu_tb_pkg::*;
(
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  output logic        ring_in_valid,
  output logic [63:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [63:0] ring_out_data
);

  typedef struct packed {
    longint      cycle;
    logic [2:0]  status;
    logic [11:0] address;
    logic [31:0] data;
  } response_t;

  logic            monitor_on;
  logic [7:0]      next_tag;
  response_t       responses [logic [7:0]];
  logic [63:0]     passed_packets [$];
  int              ring_reset_history;
  longint          ring_cycle;
  longint          sample_cycle;
  longint          last_latency;

  // ----------------------------------------------------------------------
  // Packets
  // ----------------------------------------------------------------------

  function automatic logic [63:0] packet(int hop, logic [1:0] kind, logic [2:0] status,
                                         logic [7:0] tag, logic [11:0] address, logic [31:0] data);
    logic [63:0] value;
    value                          = '0;
    value[RING_HOP_LSB +: 7]       = 7'(hop);
    value[RING_KIND_LSB +: 2]      = kind;
    value[RING_STATUS_LSB +: 3]    = status;
    value[RING_TAG_LSB +: 8]       = tag;
    value[RING_ADDR_LSB +: 12]     = address;
    value[31:0]                    = data;
    return value;
  endfunction

  function automatic string status_name(logic [2:0] status);
    /*verilator no_inline_task*/
    case (status)
      RING_OK:         return "OK";
      RING_CORE_RESET: return "CORE_RESET";
      RING_BUSY:       return "BUSY";
      RING_BAD_ADDR:   return "BAD_ADDR";
      RING_FULL:       return "FULL";
      default:         return $sformatf("status %0d", status);
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Driver
  // ----------------------------------------------------------------------

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    monitor_on    = 1'b0;
    next_tag      = 8'h10;
  end

  // One packet in one ring slot. The node samples it at the second edge.
  //
  // Inputs change 1 ns after the ring clock's edge, inside the ring's 2.5 ns
  // input budget. The ring registers of a routed netlist are clocked through
  // the test clock mux and a tree, and a zero-delay simulation that changed
  // the inputs on the edge itself let them take the new value at that edge.
  task automatic send(logic [63:0] value);
    @(posedge clk_ring);
    #1;
    ring_in_valid <= 1'b1;
    ring_in_data  <= value;
    @(posedge clk_ring);
    sample_cycle = ring_cycle;
    #1;
    ring_in_valid <= 1'b0;
    ring_in_data  <= '0;
  endtask

  // Two packets in consecutive slots.
  task automatic send_pair(logic [63:0] first, logic [63:0] second);
    @(posedge clk_ring);
    #1;
    ring_in_valid <= 1'b1;
    ring_in_data  <= first;
    @(posedge clk_ring);
    #1;
    ring_in_data  <= second;
    @(posedge clk_ring);
    #1;
    ring_in_valid <= 1'b0;
    ring_in_data  <= '0;
  endtask

  function automatic logic [7:0] take_tag();
    next_tag = next_tag + 8'd1;
    responses.delete(next_tag);
    return next_tag;
  endfunction

  task automatic wait_response(logic [7:0] tag, logic [11:0] address, output logic [2:0] status,
                               output logic [31:0] data, input string what);
    int waited;
    waited = 0;
    while (!responses.exists(tag) && waited < RING_TIMEOUT_CYCLES) begin
      @(posedge clk_ring);
      waited++;
    end
    #0.01;
    if (!responses.exists(tag)) begin
      fail($sformatf("ring: no response to %s at 0x%03h (tag 0x%02h)", what, address, tag));
      status = 3'h7;
      data   = 'x;
      return;
    end
    last_latency = responses[tag].cycle - sample_cycle;
    status = responses[tag].status;
    data   = responses[tag].data;
    if (responses[tag].address != address)
      fail($sformatf("ring: response to %s carries address 0x%03h, not 0x%03h",
                     what, responses[tag].address, address));
    responses.delete(tag);
  endtask

  // ----------------------------------------------------------------------
  // Accesses
  // ----------------------------------------------------------------------

  // Accesses run one at a time in the server below, which keeps the
  // packet handling in one place for every caller.
  logic [1:0]  request_kind;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0]  answer_status;
  logic [31:0] answer_data;
  int          requests_made;
  int          requests_done;

  initial begin
    requests_made = 0;
    requests_done = 0;
    forever begin
      logic [7:0] tag;
      wait (requests_made != requests_done);
      tag = take_tag();
      send(packet(0, request_kind, RING_OK, tag, request_address, request_data));
      wait_response(tag, request_address, answer_status, answer_data,
                    request_kind == RING_WRITE ? "write" : "read");
      requests_done++;
    end
  end

  task automatic access(logic [1:0] kind, logic [11:0] address, logic [31:0] write_data,
                        output logic [2:0] status, output logic [31:0] read_data);
    wait (requests_made == requests_done);
    request_kind    = kind;
    request_address = address;
    request_data    = write_data;
    requests_made++;
    wait (requests_made == requests_done);
    status    = answer_status;
    read_data = answer_data;
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data, input logic [2:0] expect_status = RING_OK);
    logic [2:0] status;
    access(RING_READ, address, '0, status, data);
    if (status != expect_status)
      fail($sformatf("ring: read of 0x%03h answered %s, expected %s", address,
                     status_name(status), status_name(expect_status)));
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, input logic [2:0] expect_status = RING_OK);
    logic [2:0]  status;
    logic [31:0] ignored;
    access(RING_WRITE, address, data, status, ignored);
    if (status != expect_status)
      fail($sformatf("ring: write of 0x%08h to 0x%03h answered %s, expected %s", data, address,
                     status_name(status), status_name(expect_status)));
  endtask

  task automatic check_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("ring: %s reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, data, expected, mask));
    else
      passed_check();
  endtask

  // ----------------------------------------------------------------------
  // Monitor
  // ----------------------------------------------------------------------

  // Judge ring_out only once the ring reset has reached the node.
  initial begin
    ring_reset_history = 0;
    ring_cycle         = 0;
  end

  always @(posedge clk_ring)
    ring_cycle <= ring_cycle + 1;

  always @(posedge clk_ring) begin
    if (!rst_ring_n)
      ring_reset_history <= ring_reset_history + 1;
    else
      ring_reset_history <= 0;
    if (ring_reset_history >= RING_RESET_EDGES)
      monitor_on <= 1'b1;
  end

  logic trace;
  initial trace = $test$plusargs("ring_trace");

  always @(posedge clk_ring) begin
    if (trace && (ring_in_valid || ring_out_valid))
      $display("ring %0.1f ns: in %b %h out %b %h", $realtime, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data);
    if (monitor_on) begin
      if ($isunknown(ring_out_valid))
        fail("ring: ring_out_valid is unknown");
      else if (ring_out_valid) begin
        if ($isunknown(ring_out_data[63:32]))
          fail($sformatf("ring: ring_out_data header is unknown: %h", ring_out_data));
        else if (ring_out_data[RING_KIND_LSB +: 2] == RING_RESPONSE) begin
          logic [7:0] tag;
          tag = ring_out_data[RING_TAG_LSB +: 8];
          if (responses.exists(tag))
            fail($sformatf("ring: second response with tag 0x%02h", tag));
          responses[tag] = '{cycle:   ring_cycle,
                             status:  ring_out_data[RING_STATUS_LSB +: 3],
                             address: ring_out_data[RING_ADDR_LSB +: 12],
                             data:    ring_out_data[31:0]};
        end
        else
          passed_packets.push_back(ring_out_data);
      end
    end
  end

endmodule
