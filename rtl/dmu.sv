// ----------------------------------------------------------------------
// dmu.sv               DMU top: slices, stream, crossbar, tracker, test
// ----------------------------------------------------------------------

module dmu
  import dmu_pkg::*;
(
  // Clocks and resets
  input  logic          clk_core,
  input  logic          clk_ring,
  input  logic          tck,
  input  logic          rst_core_n,
  input  logic          rst_ring_n,
  input  logic          trst_n,

  // Unpack stream to the math engine
  output logic          unp_valid,
  input  logic          unp_ready,
  output logic [1023:0] unp_data,
  output logic          unp_last,

  // Pack stream from the math engine
  input  logic          pck_valid,
  output logic          pck_ready,
  input  logic [1023:0] pck_data,
  input  logic          pck_last,

  // NoC fill, router to DMU
  input  logic          noc_in_active,
  input  logic          noc_in_valid,
  input  logic [255:0]  noc_in_data,
  input  logic [15:0]   noc_in_hdr,
  output logic          noc_in_credit,

  // NoC drain, DMU to router
  output logic          noc_out_active,
  output logic          noc_out_valid,
  output logic [255:0]  noc_out_data,
  output logic [15:0]   noc_out_hdr,
  input  logic          noc_out_credit,

  // Register ring
  input  logic          ring_in_valid,
  input  logic [63:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [63:0]   ring_out_data,

  // Scan
  input  logic          scan_en,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out,

  // TAP
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo
);

  localparam int NS = NUM_SLICES;

  // ----------------------------------------------------------------------
  // Test controller, ring test clock and resets
  // ----------------------------------------------------------------------

  logic        ring_clk;
  logic        scan_mode;
  logic [7:0]  bist_start;
  logic [7:0]  bist_done;
  logic [31:0] bist_fail;

  // Core reset copies: one for each slice, then stream, crossbar, tracker,
  // NoC, register block and BIST sequencer.
  localparam int RST_STREAM  = NS;
  localparam int RST_XBAR    = NS + 1;
  localparam int RST_TRACKER = NS + 2;
  localparam int RST_NOC     = NS + 3;
  localparam int RST_REGS    = NS + 4;
  localparam int RST_TEST    = NS + 5;
  localparam int RST_COPIES  = NS + 6;

  logic [RST_COPIES-1:0] rst_core;
  logic                  rst_core_port;
  logic                  rst_ring;
  logic                  rst_ring_port;

  dmu_test u_test (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .clk_core   (clk_core),
    .clk_ring   (clk_ring),
    .rst_core_n (rst_core[RST_TEST]),
    .ring_clk   (ring_clk),
    .scan_mode  (scan_mode),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  dmu_rst_sync #(
    .COPIES (RST_COPIES)
  ) u_rst_core (
    .clk        (clk_core),
    .rst_pin_n  (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_n      (rst_core),
    .rst_port_n (rst_core_port)
  );

  dmu_rst_sync #(
    .COPIES (1)
  ) u_rst_ring (
    .clk        (ring_clk),
    .rst_pin_n  (rst_ring_n),
    .scan_mode  (scan_mode),
    .rst_n      (rst_ring),
    .rst_port_n (rst_ring_port)
  );

  // ----------------------------------------------------------------------
  // Slice boundary nets
  // ----------------------------------------------------------------------

  logic [NS-1:0][3:0]    slice_scan_in;
  logic [NS-1:0][3:0]    slice_scan_out;
  logic [NS-1:0][2:0]    job_done;
  logic [NS-1:0]         trk_commit_valid;
  logic [NS-1:0][4:0]    trk_commit_buf;
  logic [NS-1:0][4:0]    trk_commit_rows;
  logic [NS-1:0]         trk_release_valid;
  logic [NS-1:0][4:0]    trk_release_buf;
  logic [NS-1:0][4:0]    trk_release_rows;
  logic [NS-1:0]         trk_wr_valid;
  logic [NS-1:0][4:0]    trk_wr_buf;
  logic [NS-1:0][9:0]    trk_wr_ptr;
  logic [NS-1:0]         trk_rd_valid;
  logic [NS-1:0][4:0]    trk_rd_buf;
  logic [NS-1:0][9:0]    trk_rd_ptr;
  logic [NS-1:0]         unp_lane_valid;
  logic [NS-1:0][127:0]  unp_lane_data;
  logic [NS-1:0]         unp_lane_last;
  logic [NS-1:0]         unp_lane_credit;
  logic [NS-1:0]         pck_lane_valid;
  logic [NS-1:0][127:0]  pck_lane_data;
  logic [NS-1:0]         pck_lane_last;
  logic [NS-1:0]         pck_lane_credit;
  logic [NS-1:0]         xbar_tx_valid;
  logic [NS-1:0][2:0]    xbar_tx_dest;
  logic [NS-1:0][63:0]   xbar_tx_data;
  logic [NS-1:0]         xbar_tx_credit;
  logic [NS-1:0]         xbar_rx_valid;
  logic [NS-1:0][63:0]   xbar_rx_data;
  logic [NS-1:0]         xbar_rx_credit;
  logic [NS-1:0]         fill_valid;
  logic [NS-1:0][4:0]    fill_buf;
  logic [NS-1:0]         fill_last;
  logic [NS-1:0][127:0]  fill_data;
  logic [NS-1:0]         fill_credit;
  logic [NS-1:0]         drain_valid;
  logic [NS-1:0][127:0]  drain_data;
  logic [NS-1:0]         drain_last;
  logic [NS-1:0]         drain_credit;
  logic [NS-1:0][3:0]    slice_error;

  logic                  job_valid;
  logic [1:0]            job_kind;
  logic [31:0]           job_desc;
  logic                  cfg_valid;
  logic [4:0]            cfg_buf;
  logic [8:0]            cfg_base;
  logic [9:0]            cfg_size;

  // ----------------------------------------------------------------------
  // Scan chain ends
  // ----------------------------------------------------------------------

  // Chain 4s + k enters slice s through a head register and lockup latch
  // and leaves through a tail register. The tail takes the top's own scan
  // cells on its scan input, so both ends stay as written here.
  dmu_scan_head #(
    .WIDTH (32)
  ) u_scan_head (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .head_out (slice_scan_in)
  );

  always_ff @(posedge clk_core) begin
    scan_out <= slice_scan_out;
  end

  // ----------------------------------------------------------------------
  // Job broadcast
  // ----------------------------------------------------------------------

  // A register beside each column of slices takes the job from the node
  // and drives both slices of the column, since one register cannot reach
  // all eight in a cycle. Configuration writes keep their own path: the
  // ring's handshake puts more than 20 core cycles between two writes, so
  // the extra cycle here cannot reorder a job and a configuration.
  localparam int COLUMNS = NS / 2;

  logic [NS-1:0]       slice_job_valid;
  logic [NS-1:0][1:0]  slice_job_kind;
  logic [NS-1:0][31:0] slice_job_desc;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_job_column
    logic        valid_n;
    logic [1:0]  kind_n;
    logic [31:0] desc_n;

    // Held inverted, because the kit's flops have only an inverted output
    // and the slices' inputs then need no inverter.
    always_ff @(posedge clk_core) begin
      if (!rst_core[RST_REGS]) begin
        valid_n <= 1'b1;
      end else begin
        valid_n <= !job_valid;
      end
    end

    always_ff @(posedge clk_core) begin
      kind_n <= ~job_kind;
      desc_n <= ~job_desc;
    end

    assign slice_job_valid[c]           = !valid_n;
    assign slice_job_kind[c]            = ~kind_n;
    assign slice_job_desc[c]            = ~desc_n;
    assign slice_job_valid[c+COLUMNS]   = !valid_n;
    assign slice_job_kind[c+COLUMNS]    = ~kind_n;
    assign slice_job_desc[c+COLUMNS]    = ~desc_n;
  end

  // ----------------------------------------------------------------------
  // Slices
  // ----------------------------------------------------------------------

  dmu_slice u_slice_0 (
    .clk_core          (clk_core),
    .rst_n             (rst_core[0]),
    .slice_id          (3'd0),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (slice_scan_in[0]),
    .scan_out          (slice_scan_out[0]),
    .bist_start        (bist_start[0]),
    .bist_done         (bist_done[0]),
    .bist_fail         (bist_fail[3:0]),
    .job_valid         (slice_job_valid[0]),
    .job_kind          (slice_job_kind[0]),
    .job_desc          (slice_job_desc[0]),
    .job_done          (job_done[0]),
    .cfg_valid         (cfg_valid),
    .cfg_buf           (cfg_buf),
    .cfg_base          (cfg_base),
    .cfg_size          (cfg_size),
    .trk_commit_valid  (trk_commit_valid[0]),
    .trk_commit_buf    (trk_commit_buf[0]),
    .trk_commit_rows   (trk_commit_rows[0]),
    .trk_release_valid (trk_release_valid[0]),
    .trk_release_buf   (trk_release_buf[0]),
    .trk_release_rows  (trk_release_rows[0]),
    .trk_wr_valid      (trk_wr_valid[0]),
    .trk_wr_buf        (trk_wr_buf[0]),
    .trk_wr_ptr        (trk_wr_ptr[0]),
    .trk_rd_valid      (trk_rd_valid[0]),
    .trk_rd_buf        (trk_rd_buf[0]),
    .trk_rd_ptr        (trk_rd_ptr[0]),
    .unp_lane_valid    (unp_lane_valid[0]),
    .unp_lane_data     (unp_lane_data[0]),
    .unp_lane_last     (unp_lane_last[0]),
    .unp_lane_credit   (unp_lane_credit[0]),
    .pck_lane_valid    (pck_lane_valid[0]),
    .pck_lane_data     (pck_lane_data[0]),
    .pck_lane_last     (pck_lane_last[0]),
    .pck_lane_credit   (pck_lane_credit[0]),
    .xbar_tx_valid     (xbar_tx_valid[0]),
    .xbar_tx_dest      (xbar_tx_dest[0]),
    .xbar_tx_data      (xbar_tx_data[0]),
    .xbar_tx_credit    (xbar_tx_credit[0]),
    .xbar_rx_valid     (xbar_rx_valid[0]),
    .xbar_rx_data      (xbar_rx_data[0]),
    .xbar_rx_credit    (xbar_rx_credit[0]),
    .fill_valid        (fill_valid[0]),
    .fill_buf          (fill_buf[0]),
    .fill_last         (fill_last[0]),
    .fill_data         (fill_data[0]),
    .fill_credit       (fill_credit[0]),
    .drain_valid       (drain_valid[0]),
    .drain_data        (drain_data[0]),
    .drain_last        (drain_last[0]),
    .drain_credit      (drain_credit[0]),
    .slice_error       (slice_error[0])
  );

  dmu_slice u_slice_1 (
    .clk_core          (clk_core),
    .rst_n             (rst_core[1]),
    .slice_id          (3'd1),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (slice_scan_in[1]),
    .scan_out          (slice_scan_out[1]),
    .bist_start        (bist_start[1]),
    .bist_done         (bist_done[1]),
    .bist_fail         (bist_fail[7:4]),
    .job_valid         (slice_job_valid[1]),
    .job_kind          (slice_job_kind[1]),
    .job_desc          (slice_job_desc[1]),
    .job_done          (job_done[1]),
    .cfg_valid         (cfg_valid),
    .cfg_buf           (cfg_buf),
    .cfg_base          (cfg_base),
    .cfg_size          (cfg_size),
    .trk_commit_valid  (trk_commit_valid[1]),
    .trk_commit_buf    (trk_commit_buf[1]),
    .trk_commit_rows   (trk_commit_rows[1]),
    .trk_release_valid (trk_release_valid[1]),
    .trk_release_buf   (trk_release_buf[1]),
    .trk_release_rows  (trk_release_rows[1]),
    .trk_wr_valid      (trk_wr_valid[1]),
    .trk_wr_buf        (trk_wr_buf[1]),
    .trk_wr_ptr        (trk_wr_ptr[1]),
    .trk_rd_valid      (trk_rd_valid[1]),
    .trk_rd_buf        (trk_rd_buf[1]),
    .trk_rd_ptr        (trk_rd_ptr[1]),
    .unp_lane_valid    (unp_lane_valid[1]),
    .unp_lane_data     (unp_lane_data[1]),
    .unp_lane_last     (unp_lane_last[1]),
    .unp_lane_credit   (unp_lane_credit[1]),
    .pck_lane_valid    (pck_lane_valid[1]),
    .pck_lane_data     (pck_lane_data[1]),
    .pck_lane_last     (pck_lane_last[1]),
    .pck_lane_credit   (pck_lane_credit[1]),
    .xbar_tx_valid     (xbar_tx_valid[1]),
    .xbar_tx_dest      (xbar_tx_dest[1]),
    .xbar_tx_data      (xbar_tx_data[1]),
    .xbar_tx_credit    (xbar_tx_credit[1]),
    .xbar_rx_valid     (xbar_rx_valid[1]),
    .xbar_rx_data      (xbar_rx_data[1]),
    .xbar_rx_credit    (xbar_rx_credit[1]),
    .fill_valid        (fill_valid[1]),
    .fill_buf          (fill_buf[1]),
    .fill_last         (fill_last[1]),
    .fill_data         (fill_data[1]),
    .fill_credit       (fill_credit[1]),
    .drain_valid       (drain_valid[1]),
    .drain_data        (drain_data[1]),
    .drain_last        (drain_last[1]),
    .drain_credit      (drain_credit[1]),
    .slice_error       (slice_error[1])
  );

  dmu_slice u_slice_2 (
    .clk_core          (clk_core),
    .rst_n             (rst_core[2]),
    .slice_id          (3'd2),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (slice_scan_in[2]),
    .scan_out          (slice_scan_out[2]),
    .bist_start        (bist_start[2]),
    .bist_done         (bist_done[2]),
    .bist_fail         (bist_fail[11:8]),
    .job_valid         (slice_job_valid[2]),
    .job_kind          (slice_job_kind[2]),
    .job_desc          (slice_job_desc[2]),
    .job_done          (job_done[2]),
    .cfg_valid         (cfg_valid),
    .cfg_buf           (cfg_buf),
    .cfg_base          (cfg_base),
    .cfg_size          (cfg_size),
    .trk_commit_valid  (trk_commit_valid[2]),
    .trk_commit_buf    (trk_commit_buf[2]),
    .trk_commit_rows   (trk_commit_rows[2]),
    .trk_release_valid (trk_release_valid[2]),
    .trk_release_buf   (trk_release_buf[2]),
    .trk_release_rows  (trk_release_rows[2]),
    .trk_wr_valid      (trk_wr_valid[2]),
    .trk_wr_buf        (trk_wr_buf[2]),
    .trk_wr_ptr        (trk_wr_ptr[2]),
    .trk_rd_valid      (trk_rd_valid[2]),
    .trk_rd_buf        (trk_rd_buf[2]),
    .trk_rd_ptr        (trk_rd_ptr[2]),
    .unp_lane_valid    (unp_lane_valid[2]),
    .unp_lane_data     (unp_lane_data[2]),
    .unp_lane_last     (unp_lane_last[2]),
    .unp_lane_credit   (unp_lane_credit[2]),
    .pck_lane_valid    (pck_lane_valid[2]),
    .pck_lane_data     (pck_lane_data[2]),
    .pck_lane_last     (pck_lane_last[2]),
    .pck_lane_credit   (pck_lane_credit[2]),
    .xbar_tx_valid     (xbar_tx_valid[2]),
    .xbar_tx_dest      (xbar_tx_dest[2]),
    .xbar_tx_data      (xbar_tx_data[2]),
    .xbar_tx_credit    (xbar_tx_credit[2]),
    .xbar_rx_valid     (xbar_rx_valid[2]),
    .xbar_rx_data      (xbar_rx_data[2]),
    .xbar_rx_credit    (xbar_rx_credit[2]),
    .fill_valid        (fill_valid[2]),
    .fill_buf          (fill_buf[2]),
    .fill_last         (fill_last[2]),
    .fill_data         (fill_data[2]),
    .fill_credit       (fill_credit[2]),
    .drain_valid       (drain_valid[2]),
    .drain_data        (drain_data[2]),
    .drain_last        (drain_last[2]),
    .drain_credit      (drain_credit[2]),
    .slice_error       (slice_error[2])
  );

  dmu_slice u_slice_3 (
    .clk_core          (clk_core),
    .rst_n             (rst_core[3]),
    .slice_id          (3'd3),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (slice_scan_in[3]),
    .scan_out          (slice_scan_out[3]),
    .bist_start        (bist_start[3]),
    .bist_done         (bist_done[3]),
    .bist_fail         (bist_fail[15:12]),
    .job_valid         (slice_job_valid[3]),
    .job_kind          (slice_job_kind[3]),
    .job_desc          (slice_job_desc[3]),
    .job_done          (job_done[3]),
    .cfg_valid         (cfg_valid),
    .cfg_buf           (cfg_buf),
    .cfg_base          (cfg_base),
    .cfg_size          (cfg_size),
    .trk_commit_valid  (trk_commit_valid[3]),
    .trk_commit_buf    (trk_commit_buf[3]),
    .trk_commit_rows   (trk_commit_rows[3]),
    .trk_release_valid (trk_release_valid[3]),
    .trk_release_buf   (trk_release_buf[3]),
    .trk_release_rows  (trk_release_rows[3]),
    .trk_wr_valid      (trk_wr_valid[3]),
    .trk_wr_buf        (trk_wr_buf[3]),
    .trk_wr_ptr        (trk_wr_ptr[3]),
    .trk_rd_valid      (trk_rd_valid[3]),
    .trk_rd_buf        (trk_rd_buf[3]),
    .trk_rd_ptr        (trk_rd_ptr[3]),
    .unp_lane_valid    (unp_lane_valid[3]),
    .unp_lane_data     (unp_lane_data[3]),
    .unp_lane_last     (unp_lane_last[3]),
    .unp_lane_credit   (unp_lane_credit[3]),
    .pck_lane_valid    (pck_lane_valid[3]),
    .pck_lane_data     (pck_lane_data[3]),
    .pck_lane_last     (pck_lane_last[3]),
    .pck_lane_credit   (pck_lane_credit[3]),
    .xbar_tx_valid     (xbar_tx_valid[3]),
    .xbar_tx_dest      (xbar_tx_dest[3]),
    .xbar_tx_data      (xbar_tx_data[3]),
    .xbar_tx_credit    (xbar_tx_credit[3]),
    .xbar_rx_valid     (xbar_rx_valid[3]),
    .xbar_rx_data      (xbar_rx_data[3]),
    .xbar_rx_credit    (xbar_rx_credit[3]),
    .fill_valid        (fill_valid[3]),
    .fill_buf          (fill_buf[3]),
    .fill_last         (fill_last[3]),
    .fill_data         (fill_data[3]),
    .fill_credit       (fill_credit[3]),
    .drain_valid       (drain_valid[3]),
    .drain_data        (drain_data[3]),
    .drain_last        (drain_last[3]),
    .drain_credit      (drain_credit[3]),
    .slice_error       (slice_error[3])
  );

  dmu_slice u_slice_4 (
    .clk_core          (clk_core),
    .rst_n             (rst_core[4]),
    .slice_id          (3'd4),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (slice_scan_in[4]),
    .scan_out          (slice_scan_out[4]),
    .bist_start        (bist_start[4]),
    .bist_done         (bist_done[4]),
    .bist_fail         (bist_fail[19:16]),
    .job_valid         (slice_job_valid[4]),
    .job_kind          (slice_job_kind[4]),
    .job_desc          (slice_job_desc[4]),
    .job_done          (job_done[4]),
    .cfg_valid         (cfg_valid),
    .cfg_buf           (cfg_buf),
    .cfg_base          (cfg_base),
    .cfg_size          (cfg_size),
    .trk_commit_valid  (trk_commit_valid[4]),
    .trk_commit_buf    (trk_commit_buf[4]),
    .trk_commit_rows   (trk_commit_rows[4]),
    .trk_release_valid (trk_release_valid[4]),
    .trk_release_buf   (trk_release_buf[4]),
    .trk_release_rows  (trk_release_rows[4]),
    .trk_wr_valid      (trk_wr_valid[4]),
    .trk_wr_buf        (trk_wr_buf[4]),
    .trk_wr_ptr        (trk_wr_ptr[4]),
    .trk_rd_valid      (trk_rd_valid[4]),
    .trk_rd_buf        (trk_rd_buf[4]),
    .trk_rd_ptr        (trk_rd_ptr[4]),
    .unp_lane_valid    (unp_lane_valid[4]),
    .unp_lane_data     (unp_lane_data[4]),
    .unp_lane_last     (unp_lane_last[4]),
    .unp_lane_credit   (unp_lane_credit[4]),
    .pck_lane_valid    (pck_lane_valid[4]),
    .pck_lane_data     (pck_lane_data[4]),
    .pck_lane_last     (pck_lane_last[4]),
    .pck_lane_credit   (pck_lane_credit[4]),
    .xbar_tx_valid     (xbar_tx_valid[4]),
    .xbar_tx_dest      (xbar_tx_dest[4]),
    .xbar_tx_data      (xbar_tx_data[4]),
    .xbar_tx_credit    (xbar_tx_credit[4]),
    .xbar_rx_valid     (xbar_rx_valid[4]),
    .xbar_rx_data      (xbar_rx_data[4]),
    .xbar_rx_credit    (xbar_rx_credit[4]),
    .fill_valid        (fill_valid[4]),
    .fill_buf          (fill_buf[4]),
    .fill_last         (fill_last[4]),
    .fill_data         (fill_data[4]),
    .fill_credit       (fill_credit[4]),
    .drain_valid       (drain_valid[4]),
    .drain_data        (drain_data[4]),
    .drain_last        (drain_last[4]),
    .drain_credit      (drain_credit[4]),
    .slice_error       (slice_error[4])
  );

  dmu_slice u_slice_5 (
    .clk_core          (clk_core),
    .rst_n             (rst_core[5]),
    .slice_id          (3'd5),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (slice_scan_in[5]),
    .scan_out          (slice_scan_out[5]),
    .bist_start        (bist_start[5]),
    .bist_done         (bist_done[5]),
    .bist_fail         (bist_fail[23:20]),
    .job_valid         (slice_job_valid[5]),
    .job_kind          (slice_job_kind[5]),
    .job_desc          (slice_job_desc[5]),
    .job_done          (job_done[5]),
    .cfg_valid         (cfg_valid),
    .cfg_buf           (cfg_buf),
    .cfg_base          (cfg_base),
    .cfg_size          (cfg_size),
    .trk_commit_valid  (trk_commit_valid[5]),
    .trk_commit_buf    (trk_commit_buf[5]),
    .trk_commit_rows   (trk_commit_rows[5]),
    .trk_release_valid (trk_release_valid[5]),
    .trk_release_buf   (trk_release_buf[5]),
    .trk_release_rows  (trk_release_rows[5]),
    .trk_wr_valid      (trk_wr_valid[5]),
    .trk_wr_buf        (trk_wr_buf[5]),
    .trk_wr_ptr        (trk_wr_ptr[5]),
    .trk_rd_valid      (trk_rd_valid[5]),
    .trk_rd_buf        (trk_rd_buf[5]),
    .trk_rd_ptr        (trk_rd_ptr[5]),
    .unp_lane_valid    (unp_lane_valid[5]),
    .unp_lane_data     (unp_lane_data[5]),
    .unp_lane_last     (unp_lane_last[5]),
    .unp_lane_credit   (unp_lane_credit[5]),
    .pck_lane_valid    (pck_lane_valid[5]),
    .pck_lane_data     (pck_lane_data[5]),
    .pck_lane_last     (pck_lane_last[5]),
    .pck_lane_credit   (pck_lane_credit[5]),
    .xbar_tx_valid     (xbar_tx_valid[5]),
    .xbar_tx_dest      (xbar_tx_dest[5]),
    .xbar_tx_data      (xbar_tx_data[5]),
    .xbar_tx_credit    (xbar_tx_credit[5]),
    .xbar_rx_valid     (xbar_rx_valid[5]),
    .xbar_rx_data      (xbar_rx_data[5]),
    .xbar_rx_credit    (xbar_rx_credit[5]),
    .fill_valid        (fill_valid[5]),
    .fill_buf          (fill_buf[5]),
    .fill_last         (fill_last[5]),
    .fill_data         (fill_data[5]),
    .fill_credit       (fill_credit[5]),
    .drain_valid       (drain_valid[5]),
    .drain_data        (drain_data[5]),
    .drain_last        (drain_last[5]),
    .drain_credit      (drain_credit[5]),
    .slice_error       (slice_error[5])
  );

  dmu_slice u_slice_6 (
    .clk_core          (clk_core),
    .rst_n             (rst_core[6]),
    .slice_id          (3'd6),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (slice_scan_in[6]),
    .scan_out          (slice_scan_out[6]),
    .bist_start        (bist_start[6]),
    .bist_done         (bist_done[6]),
    .bist_fail         (bist_fail[27:24]),
    .job_valid         (slice_job_valid[6]),
    .job_kind          (slice_job_kind[6]),
    .job_desc          (slice_job_desc[6]),
    .job_done          (job_done[6]),
    .cfg_valid         (cfg_valid),
    .cfg_buf           (cfg_buf),
    .cfg_base          (cfg_base),
    .cfg_size          (cfg_size),
    .trk_commit_valid  (trk_commit_valid[6]),
    .trk_commit_buf    (trk_commit_buf[6]),
    .trk_commit_rows   (trk_commit_rows[6]),
    .trk_release_valid (trk_release_valid[6]),
    .trk_release_buf   (trk_release_buf[6]),
    .trk_release_rows  (trk_release_rows[6]),
    .trk_wr_valid      (trk_wr_valid[6]),
    .trk_wr_buf        (trk_wr_buf[6]),
    .trk_wr_ptr        (trk_wr_ptr[6]),
    .trk_rd_valid      (trk_rd_valid[6]),
    .trk_rd_buf        (trk_rd_buf[6]),
    .trk_rd_ptr        (trk_rd_ptr[6]),
    .unp_lane_valid    (unp_lane_valid[6]),
    .unp_lane_data     (unp_lane_data[6]),
    .unp_lane_last     (unp_lane_last[6]),
    .unp_lane_credit   (unp_lane_credit[6]),
    .pck_lane_valid    (pck_lane_valid[6]),
    .pck_lane_data     (pck_lane_data[6]),
    .pck_lane_last     (pck_lane_last[6]),
    .pck_lane_credit   (pck_lane_credit[6]),
    .xbar_tx_valid     (xbar_tx_valid[6]),
    .xbar_tx_dest      (xbar_tx_dest[6]),
    .xbar_tx_data      (xbar_tx_data[6]),
    .xbar_tx_credit    (xbar_tx_credit[6]),
    .xbar_rx_valid     (xbar_rx_valid[6]),
    .xbar_rx_data      (xbar_rx_data[6]),
    .xbar_rx_credit    (xbar_rx_credit[6]),
    .fill_valid        (fill_valid[6]),
    .fill_buf          (fill_buf[6]),
    .fill_last         (fill_last[6]),
    .fill_data         (fill_data[6]),
    .fill_credit       (fill_credit[6]),
    .drain_valid       (drain_valid[6]),
    .drain_data        (drain_data[6]),
    .drain_last        (drain_last[6]),
    .drain_credit      (drain_credit[6]),
    .slice_error       (slice_error[6])
  );

  dmu_slice u_slice_7 (
    .clk_core          (clk_core),
    .rst_n             (rst_core[7]),
    .slice_id          (3'd7),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (slice_scan_in[7]),
    .scan_out          (slice_scan_out[7]),
    .bist_start        (bist_start[7]),
    .bist_done         (bist_done[7]),
    .bist_fail         (bist_fail[31:28]),
    .job_valid         (slice_job_valid[7]),
    .job_kind          (slice_job_kind[7]),
    .job_desc          (slice_job_desc[7]),
    .job_done          (job_done[7]),
    .cfg_valid         (cfg_valid),
    .cfg_buf           (cfg_buf),
    .cfg_base          (cfg_base),
    .cfg_size          (cfg_size),
    .trk_commit_valid  (trk_commit_valid[7]),
    .trk_commit_buf    (trk_commit_buf[7]),
    .trk_commit_rows   (trk_commit_rows[7]),
    .trk_release_valid (trk_release_valid[7]),
    .trk_release_buf   (trk_release_buf[7]),
    .trk_release_rows  (trk_release_rows[7]),
    .trk_wr_valid      (trk_wr_valid[7]),
    .trk_wr_buf        (trk_wr_buf[7]),
    .trk_wr_ptr        (trk_wr_ptr[7]),
    .trk_rd_valid      (trk_rd_valid[7]),
    .trk_rd_buf        (trk_rd_buf[7]),
    .trk_rd_ptr        (trk_rd_ptr[7]),
    .unp_lane_valid    (unp_lane_valid[7]),
    .unp_lane_data     (unp_lane_data[7]),
    .unp_lane_last     (unp_lane_last[7]),
    .unp_lane_credit   (unp_lane_credit[7]),
    .pck_lane_valid    (pck_lane_valid[7]),
    .pck_lane_data     (pck_lane_data[7]),
    .pck_lane_last     (pck_lane_last[7]),
    .pck_lane_credit   (pck_lane_credit[7]),
    .xbar_tx_valid     (xbar_tx_valid[7]),
    .xbar_tx_dest      (xbar_tx_dest[7]),
    .xbar_tx_data      (xbar_tx_data[7]),
    .xbar_tx_credit    (xbar_tx_credit[7]),
    .xbar_rx_valid     (xbar_rx_valid[7]),
    .xbar_rx_data      (xbar_rx_data[7]),
    .xbar_rx_credit    (xbar_rx_credit[7]),
    .fill_valid        (fill_valid[7]),
    .fill_buf          (fill_buf[7]),
    .fill_last         (fill_last[7]),
    .fill_data         (fill_data[7]),
    .fill_credit       (fill_credit[7]),
    .drain_valid       (drain_valid[7]),
    .drain_data        (drain_data[7]),
    .drain_last        (drain_last[7]),
    .drain_credit      (drain_credit[7]),
    .slice_error       (slice_error[7])
  );

  // ----------------------------------------------------------------------
  // Streams
  // ----------------------------------------------------------------------

  logic error_pack_last;

  dmu_stream u_stream (
    .clk             (clk_core),
    .rst_n           (rst_core[RST_STREAM]),
    .port_rst_n      (rst_core_port),
    .scan_en         (scan_en),
    .unp_valid       (unp_valid),
    .unp_ready       (unp_ready),
    .unp_data        (unp_data),
    .unp_last        (unp_last),
    .pck_valid       (pck_valid),
    .pck_ready       (pck_ready),
    .pck_data        (pck_data),
    .pck_last        (pck_last),
    .unp_lane_valid  (unp_lane_valid),
    .unp_lane_data   (unp_lane_data),
    .unp_lane_last   (unp_lane_last),
    .unp_lane_credit (unp_lane_credit),
    .pck_lane_valid  (pck_lane_valid),
    .pck_lane_data   (pck_lane_data),
    .pck_lane_last   (pck_lane_last),
    .pck_lane_credit (pck_lane_credit),
    .error_pack_last (error_pack_last)
  );

  // ----------------------------------------------------------------------
  // Crossbar
  // ----------------------------------------------------------------------

  logic error_conflict;

  dmu_xbar u_xbar (
    .clk            (clk_core),
    .rst_n          (rst_core[RST_XBAR]),
    .tx_valid       (xbar_tx_valid),
    .tx_dest        (xbar_tx_dest),
    .tx_data        (xbar_tx_data),
    .tx_credit      (xbar_tx_credit),
    .rx_valid       (xbar_rx_valid),
    .rx_data        (xbar_rx_data),
    .rx_credit      (xbar_rx_credit),
    .error_conflict (error_conflict)
  );

  // ----------------------------------------------------------------------
  // Tracker
  // ----------------------------------------------------------------------

  logic        cfg_write;
  logic [4:0]  cfg_write_buf;
  logic [8:0]  cfg_write_base;
  logic [9:0]  cfg_write_size;
  logic        read_req;
  logic        read_ptr_reg;
  logic [4:0]  read_buf;
  logic [2:0]  read_slice;
  logic        read_valid;
  logic [31:0] read_data;
  logic        error_overflow;
  logic        error_underflow;

  dmu_tracker u_tracker (
    .clk             (clk_core),
    .rst_n           (rst_core[RST_TRACKER]),
    .scan_en         (scan_en),
    .commit_valid    (trk_commit_valid),
    .commit_buf      (trk_commit_buf),
    .commit_rows     (trk_commit_rows),
    .release_valid   (trk_release_valid),
    .release_buf     (trk_release_buf),
    .release_rows    (trk_release_rows),
    .wr_valid        (trk_wr_valid),
    .wr_buf          (trk_wr_buf),
    .wr_ptr          (trk_wr_ptr),
    .rd_valid        (trk_rd_valid),
    .rd_buf          (trk_rd_buf),
    .rd_ptr          (trk_rd_ptr),
    .cfg_write       (cfg_write),
    .cfg_write_buf   (cfg_write_buf),
    .cfg_write_base  (cfg_write_base),
    .cfg_write_size  (cfg_write_size),
    .cfg_valid       (cfg_valid),
    .cfg_buf         (cfg_buf),
    .cfg_base        (cfg_base),
    .cfg_size        (cfg_size),
    .read_req        (read_req),
    .read_ptr_reg    (read_ptr_reg),
    .read_buf        (read_buf),
    .read_slice      (read_slice),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .error_overflow  (error_overflow),
    .error_underflow (error_underflow)
  );

  // ----------------------------------------------------------------------
  // NoC
  // ----------------------------------------------------------------------

  logic link_up;
  logic error_fill_last;
  logic error_drain;

  dmu_noc u_noc (
    .clk             (clk_core),
    .rst_n           (rst_core[RST_NOC]),
    .port_rst_n      (rst_core_port),
    .scan_en         (scan_en),
    .noc_in_active   (noc_in_active),
    .noc_in_valid    (noc_in_valid),
    .noc_in_data     (noc_in_data),
    .noc_in_hdr      (noc_in_hdr),
    .noc_in_credit   (noc_in_credit),
    .noc_out_active  (noc_out_active),
    .noc_out_valid   (noc_out_valid),
    .noc_out_data    (noc_out_data),
    .noc_out_hdr     (noc_out_hdr),
    .noc_out_credit  (noc_out_credit),
    .fill_valid      (fill_valid),
    .fill_buf        (fill_buf),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit),
    .drain_valid     (drain_valid),
    .drain_data      (drain_data),
    .drain_last      (drain_last),
    .drain_credit    (drain_credit),
    .drain_job_valid (job_valid && job_kind == JOB_DRAIN),
    .drain_job_desc  (job_desc),
    .link_up         (link_up),
    .error_fill_last (error_fill_last),
    .error_drain     (error_drain)
  );

  // ----------------------------------------------------------------------
  // Register ring
  // ----------------------------------------------------------------------

  dmu_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (rst_ring),
    .ring_port_rst_n (rst_ring_port),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk_core        (clk_core),
    .core_rst_n      (rst_core[RST_REGS]),
    .job_valid       (job_valid),
    .job_kind        (job_kind),
    .job_desc        (job_desc),
    .job_done        (job_done),
    .cfg_write       (cfg_write),
    .cfg_write_buf   (cfg_write_buf),
    .cfg_write_base  (cfg_write_base),
    .cfg_write_size  (cfg_write_size),
    .read_req        (read_req),
    .read_ptr_reg    (read_ptr_reg),
    .read_buf        (read_buf),
    .read_slice      (read_slice),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .link_up         (link_up),
    .error_overflow  (error_overflow),
    .error_underflow (error_underflow),
    .error_pack_last (error_pack_last),
    .error_fill_last (error_fill_last),
    .error_drain     (error_drain),
    .error_conflict  (error_conflict),
    .slice_error     (slice_error)
  );

endmodule
