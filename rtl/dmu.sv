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

endmodule
