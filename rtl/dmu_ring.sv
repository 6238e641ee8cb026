// ----------------------------------------------------------------------
// dmu_ring.sv          Register-ring node and core register block
// ----------------------------------------------------------------------

module dmu_ring
  import dmu_pkg::*;
(
  // Ring domain, on the ring test clock
  input  logic                             ring_clk,
  input  logic                             ring_rst_n,
  input  logic                             ring_port_rst_n,
  input  logic                             ring_in_valid,
  input  logic [RING_BITS-1:0]             ring_in_data,
  output logic                             ring_out_valid,
  output logic [RING_BITS-1:0]             ring_out_data,

  // Core domain
  input  logic                             clk_core,
  input  logic                             core_rst_n,

  // Jobs to the slices
  output logic                             job_valid,
  output logic [1:0]                       job_kind,
  output logic [DESC_BITS-1:0]             job_desc,
  input  logic [NUM_SLICES-1:0][2:0]       job_done,

  // Tracker configuration and reads
  output logic                             cfg_write,
  output logic [4:0]                       cfg_write_buf,
  output logic [8:0]                       cfg_write_base,
  output logic [9:0]                       cfg_write_size,
  output logic                             read_req,
  output logic                             read_ptr_reg,
  output logic [4:0]                       read_buf,
  output logic [2:0]                       read_slice,
  input  logic                             read_valid,
  input  logic [31:0]                      read_data,

  // Status and error sources
  input  logic                             link_up,
  input  logic                             error_overflow,
  input  logic                             error_underflow,
  input  logic                             error_pack_last,
  input  logic                             error_fill_last,
  input  logic                             error_drain,
  input  logic                             error_conflict,
  input  logic [NUM_SLICES-1:0][3:0]       slice_error
);

  localparam int NS = NUM_SLICES;
  localparam int NB = NUM_BUFFERS;

  // ----------------------------------------------------------------------
  // Address map
  // ----------------------------------------------------------------------

  function automatic logic is_ring_reg(input logic [11:0] addr);
    is_ring_reg = (addr == REG_ID) || (addr == REG_STATUS) || (addr == REG_SCRATCH);
  endfunction

  function automatic logic is_core_reg(input logic [11:0] addr);
    logic job;
    logic buf_cfg;
    logic buf_ptr;
    job     = (addr == REG_UNPACK_JOB) || (addr == REG_PACK_JOB) || (addr == REG_DRAIN_JOB)
              || (addr == REG_JOB_STATUS) || (addr == REG_ERROR);
    buf_cfg = (addr[11:8] == REG_BUF_CFG[11:8]) && (addr[7:2] < 6'(NB)) && (addr[1:0] == 2'b00);
    buf_ptr = (addr[11:10] == REG_BUF_PTR[11:10]) && (addr[9:5] < 5'(NB)) && (addr[1:0] == 2'b00);
    is_core_reg = job || buf_cfg || buf_ptr;
  endfunction

  // ======================================================================
  // Ring domain
  // ======================================================================

  logic                 in_valid;
  logic [RING_BITS-1:0] in_data;
  logic                 out_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // Packet fields
  logic [6:0]  in_hop;
  logic [1:0]  in_kind;
  logic [7:0]  in_tag;
  logic [11:0] in_addr;
  logic [31:0] in_value;
  logic        in_request;
  logic        for_node;

  assign in_hop     = in_data[RING_HOP_LSB +: 7];
  assign in_kind    = in_data[RING_KIND_LSB +: 2];
  assign in_tag     = in_data[RING_TAG_LSB +: 8];
  assign in_addr    = in_data[RING_ADDR_LSB +: 12];
  assign in_value   = in_data[31:0];
  assign in_request = in_valid && ((in_kind == RING_READ) || (in_kind == RING_WRITE));
  assign for_node   = in_request && (in_hop == 7'd0);

  // Crossings into the ring domain
  logic core_rst_ring_n;
  logic link_up_ring;
  logic ack_ring;
  logic ack_core;

  dmu_sync #(
    .WIDTH (3)
  ) u_ring_sync (
    .clk      (ring_clk),
    .async_in ({core_rst_n, link_up, ack_core}),
    .sync_out ({core_rst_ring_n, link_up_ring, ack_ring})
  );

  // ----------------------------------------------------------------------
  // Ring-domain registers
  // ----------------------------------------------------------------------

  logic [31:0] scratch;
  logic [31:0] ring_read_value;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      scratch <= '0;
    end else if (for_node && in_kind == RING_WRITE && in_addr == REG_SCRATCH) begin
      scratch <= in_value;
    end
  end

  always_comb begin
    unique case (in_addr)
      REG_ID:     ring_read_value = RING_ID_VALUE;
      REG_STATUS: ring_read_value = {30'd0, link_up_ring, !core_rst_ring_n};
      default:    ring_read_value = scratch;
    endcase
  end

  // ----------------------------------------------------------------------
  // Core access handshake, ring side
  // ----------------------------------------------------------------------

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_REQUEST,
    ACCESS_RELEASE
  } access_state_t;

  access_state_t access_state;
  logic          req_ring;
  logic          req_write;
  logic [11:0]   req_addr;
  logic [31:0]   req_value;
  logic [7:0]    req_tag;
  logic          rsp_ready;
  logic [2:0]    rsp_status;
  logic [31:0]   rsp_value;
  logic [2:0]    rsp_status_core;
  logic [31:0]   rsp_value_core;
  logic          node_busy;
  logic          start_access;
  logic          rsp_send;

  // The node is also busy until an acknowledge left over from an access cut
  // short by a ring reset has fallen.
  assign node_busy    = (access_state != ACCESS_IDLE) || rsp_ready || ack_ring;
  assign start_access = for_node && is_core_reg(in_addr) && !node_busy && core_rst_ring_n;
  assign rsp_send     = !in_valid && rsp_ready;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      access_state <= ACCESS_IDLE;
      req_ring     <= 1'b0;
      rsp_ready    <= 1'b0;
    end else begin
      unique case (access_state)
        ACCESS_IDLE: begin
          if (start_access) begin
            access_state <= ACCESS_REQUEST;
            req_ring     <= 1'b1;
          end
        end
        ACCESS_REQUEST: begin
          if (ack_ring) begin
            access_state <= ACCESS_RELEASE;
            req_ring     <= 1'b0;
            rsp_ready    <= 1'b1;
          end
        end
        ACCESS_RELEASE: begin
          if (!ack_ring) begin
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
      if (rsp_send) begin
        rsp_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start_access) begin
      req_write <= (in_kind == RING_WRITE);
      req_addr  <= in_addr;
      req_value <= in_value;
      req_tag   <= in_tag;
    end
  end

  // The core holds its response steady while the acknowledge is high
  always_ff @(posedge ring_clk) begin
    if (access_state == ACCESS_REQUEST && ack_ring) begin
      rsp_status <= rsp_status_core;
      rsp_value  <= rsp_value_core;
    end
  end

  // ----------------------------------------------------------------------
  // Ring output
  // ----------------------------------------------------------------------

  logic [2:0]  local_status;
  logic [31:0] local_value;

  always_comb begin
    local_value = in_value;
    if (is_ring_reg(in_addr)) begin
      local_status = RING_OK;
      if (in_kind == RING_READ) begin
        local_value = ring_read_value;
      end
    end else if (!is_core_reg(in_addr)) begin
      local_status = RING_BAD_ADDR;
    end else if (node_busy) begin
      local_status = RING_BUSY;
    end else begin
      local_status = RING_CORE_RESET;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_port_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (in_valid && !start_access) || rsp_send;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (for_node) begin
      ring_out_data <= {7'd0, RING_RESPONSE, local_status, in_tag, in_addr, local_value};
    end else if (in_request) begin
      ring_out_data <= {in_hop - 7'd1, in_data[RING_HOP_LSB-1:0]};
    end else if (in_valid) begin
      ring_out_data <= in_data;
    end else begin
      ring_out_data <= {7'd0, RING_RESPONSE, rsp_status, req_tag, req_addr, rsp_value};
    end
  end

  assign ring_out_valid = out_valid;

  // ======================================================================
  // Core domain
  // ======================================================================

  logic req_core;

  dmu_sync #(
    .WIDTH (1)
  ) u_core_sync (
    .clk      (clk_core),
    .async_in (req_ring),
    .sync_out (req_core)
  );

  // ----------------------------------------------------------------------
  // Job accounting
  // ----------------------------------------------------------------------

  // Jobs held by each slice and kind, counted from the broadcast to the
  // slice's done pulse. A kind is full when any slice holds four.
  logic [NS-1:0][2:0]      done_q;
  logic [NS-1:0][2:0][2:0] held;
  logic [2:0][2:0]         held_most;
  logic [2:0]              kind_full;
  logic [NS-1:0]           slice_busy;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      done_q <= '0;
      held   <= '0;
    end else begin
      done_q <= job_done;
      for (int s = 0; s < NS; s++) begin
        for (int k = 0; k < 3; k++) begin
          if (job_valid && job_kind == 2'(k) && !(done_q[s][k] && held[s][k] != 3'd0)) begin
            held[s][k] <= held[s][k] + 1'b1;
          end else if (!(job_valid && job_kind == 2'(k)) && done_q[s][k] && held[s][k] != 3'd0) begin
            held[s][k] <= held[s][k] - 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [4:1] at_least;
      at_least = '0;
      for (int s = 0; s < NS; s++) begin
        for (int v = 1; v <= 4; v++) begin
          at_least[v] = at_least[v] || (held[s][k] >= 3'(v));
        end
      end
      held_most[k] = 3'(at_least[1]) + 3'(at_least[2]) + 3'(at_least[3]) + 3'(at_least[4]);
      kind_full[k] = at_least[4];
    end
    for (int s = 0; s < NS; s++) begin
      slice_busy[s] = (held[s] != '0);
    end
  end

  // ----------------------------------------------------------------------
  // Error register
  // ----------------------------------------------------------------------

  logic [NS-1:0][3:0] slice_error_q;
  logic [31:0]        error_set;
  logic [31:0]        error_clear;
  logic [31:0]        error_flags;
  logic               error_bad_desc;
  logic               error_bad_cfg;

  always_comb begin
    error_set    = '0;
    error_set[0] = error_overflow;
    error_set[1] = error_underflow;
    error_set[2] = error_bad_desc;
    error_set[3] = error_pack_last;
    error_set[4] = error_fill_last;
    error_set[5] = error_drain;
    error_set[6] = error_conflict;
    error_set[7] = error_bad_cfg;
    for (int s = 0; s < NS; s++) begin
      error_set[11:8] = error_set[11:8] | slice_error_q[s];
      error_set[16+s] = |slice_error_q[s];
    end
  end

  // A flag raised in the cycle of its clearing write stays set
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      slice_error_q <= '0;
      error_flags   <= '0;
    end else begin
      slice_error_q <= slice_error;
      error_flags   <= (error_flags & ~error_clear) | error_set;
    end
  end

  // ----------------------------------------------------------------------
  // Access, core side
  // ----------------------------------------------------------------------

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_READ,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_value;
  logic        acc_job;
  logic [1:0]  acc_kind;
  logic        acc_desc_bad;
  logic        acc_buf_cfg;
  logic        acc_buf_ptr;

  // The request fields are steady while the synchronized request is high
  always_ff @(posedge clk_core) begin
    if (core_state == CORE_IDLE) begin
      acc_write <= req_write;
      acc_addr  <= req_addr;
      acc_value <= req_value;
    end
  end

  assign acc_job      = (acc_addr == REG_UNPACK_JOB) || (acc_addr == REG_PACK_JOB) || (acc_addr == REG_DRAIN_JOB);
  assign acc_kind     = (acc_addr == REG_UNPACK_JOB) ? JOB_UNPACK :
                        (acc_addr == REG_PACK_JOB)   ? JOB_PACK   : JOB_DRAIN;
  assign acc_desc_bad = (acc_value[DESC_BUF_LSB +: 5] >= 5'(NB)) || (acc_value[DESC_XPOSE_LSB +: 2] == 2'd3);
  assign acc_buf_cfg  = (acc_addr[11:8] == REG_BUF_CFG[11:8]);
  assign acc_buf_ptr  = (acc_addr[11:10] == REG_BUF_PTR[11:10]);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_state     <= CORE_IDLE;
      ack_core       <= 1'b0;
      job_valid      <= 1'b0;
      cfg_write      <= 1'b0;
      read_req       <= 1'b0;
      error_bad_desc <= 1'b0;
      error_bad_cfg  <= 1'b0;
      error_clear    <= '0;
    end else begin
      job_valid      <= 1'b0;
      cfg_write      <= 1'b0;
      read_req       <= 1'b0;
      error_bad_desc <= 1'b0;
      error_bad_cfg  <= 1'b0;
      error_clear    <= '0;
      unique case (core_state)
        CORE_IDLE: begin
          if (req_core && !ack_core) begin
            core_state <= CORE_ACCESS;
          end else if (!req_core) begin
            ack_core <= 1'b0;
          end
        end
        CORE_ACCESS: begin
          core_state      <= CORE_ACK;
          rsp_status_core <= RING_OK;
          rsp_value_core  <= acc_write ? acc_value : 32'd0;
          if (acc_write && acc_job) begin
            if (acc_desc_bad) begin
              error_bad_desc <= 1'b1;
            end else if (kind_full[acc_kind]) begin
              rsp_status_core <= RING_FULL;
            end else begin
              job_valid <= 1'b1;
            end
          end else if (acc_write && acc_addr == REG_ERROR) begin
            error_clear <= acc_value;
          end else if (acc_write && acc_buf_cfg) begin
            if (acc_value[25:16] > 10'd512) begin
              error_bad_cfg <= 1'b1;
            end else begin
              cfg_write <= 1'b1;
            end
          end else if (!acc_write && acc_addr == REG_JOB_STATUS) begin
            rsp_value_core <= {8'd0, slice_busy, 5'd0, held_most[JOB_DRAIN], 1'b0,
                               held_most[JOB_PACK], 1'b0, held_most[JOB_UNPACK]};
          end else if (!acc_write && acc_addr == REG_ERROR) begin
            rsp_value_core <= error_flags;
          end else if (!acc_write && (acc_buf_cfg || acc_buf_ptr)) begin
            core_state <= CORE_READ;
            read_req   <= 1'b1;
          end
        end
        CORE_READ: begin
          if (read_valid) begin
            core_state     <= CORE_ACK;
            rsp_value_core <= read_data;
          end
        end
        CORE_ACK: begin
          core_state <= CORE_IDLE;
          ack_core   <= 1'b1;
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Job broadcast and tracker request fields
  always_ff @(posedge clk_core) begin
    job_kind       <= acc_kind;
    job_desc       <= acc_value;
    cfg_write_buf  <= acc_addr[6:2];
    cfg_write_base <= acc_value[8:0];
    cfg_write_size <= acc_value[25:16];
    read_ptr_reg   <= acc_buf_ptr;
    read_buf       <= acc_buf_ptr ? acc_addr[9:5] : acc_addr[6:2];
    read_slice     <= acc_addr[4:2];
  end

endmodule
