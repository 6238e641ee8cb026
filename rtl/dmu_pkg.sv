// ----------------------------------------------------------------------
// dmu_pkg.sv           DMU widths, codes and field positions
// ----------------------------------------------------------------------

`ifndef DMU_NUM_BUFFERS
`define DMU_NUM_BUFFERS 12
`endif

package dmu_pkg;

  // Sizes
  localparam int NUM_SLICES   = 8;
  localparam int LANE_BITS    = 128;
  localparam int STREAM_BITS  = NUM_SLICES * LANE_BITS;
  localparam int NOC_BITS     = 256;
  localparam int NOC_HDR_BITS = 16;
  localparam int XBAR_BITS    = 64;
  localparam int RING_BITS    = 64;
  localparam int NUM_BUFFERS  = `DMU_NUM_BUFFERS;
  localparam int BUF_BITS     = 5;
  localparam int ROW_BITS     = 9;
  localparam int PTR_BITS     = 10;
  localparam int COUNT_BITS   = 5;
  localparam int DESC_BITS    = 32;

  // Credits across the slice boundary
  localparam int UNP_CREDITS   = 4;
  localparam int PCK_CREDITS   = 8;
  localparam int XBAR_CREDITS  = 10;
  localparam int FILL_CREDITS  = 4;
  localparam int DRAIN_CREDITS = 2;
  localparam int NOC_FILL_DEPTH = 8;

  // Element formats
  localparam logic [1:0] FMT_BF16 = 2'd0;
  localparam logic [1:0] FMT_E4M3 = 2'd1;
  localparam logic [1:0] FMT_E5M2 = 2'd2;
  localparam logic [1:0] FMT_BFP8 = 2'd3;

  // Layouts
  localparam logic LAYOUT_FACE = 1'b0;
  localparam logic LAYOUT_ROW  = 1'b1;

  // Transpose modes
  localparam logic [1:0] XPOSE_NONE = 2'd0;
  localparam logic [1:0] XPOSE_FACE = 2'd1;
  localparam logic [1:0] XPOSE_FULL = 2'd2;

  // Job kinds
  localparam logic [1:0] JOB_UNPACK = 2'd0;
  localparam logic [1:0] JOB_PACK   = 2'd1;
  localparam logic [1:0] JOB_DRAIN  = 2'd2;

  // Job descriptor fields
  localparam int DESC_BUF_LSB    = 0;
  localparam int DESC_FMT_LSB    = 5;
  localparam int DESC_LAYOUT_BIT = 7;
  localparam int DESC_XPOSE_LSB  = 8;
  localparam int DESC_TILES_LSB  = 16;
  localparam int DESC_TAG_LSB    = 24;

  // Rows a tile takes in each slice
  localparam int ROWS_BF16 = 16;
  localparam int ROWS_FP8  = 8;
  localparam int ROWS_BFP8 = 9;

  // NoC header fields
  localparam int HDR_BUF_LSB  = 0;
  localparam int HDR_FMT_LSB  = 5;
  localparam int HDR_LAST_BIT = 7;
  localparam int HDR_TAG_LSB  = 8;

  // Ring packet fields
  localparam int RING_HOP_LSB    = 57;
  localparam int RING_KIND_LSB   = 55;
  localparam int RING_STATUS_LSB = 52;
  localparam int RING_TAG_LSB    = 44;
  localparam int RING_ADDR_LSB   = 32;

  localparam logic [1:0] RING_READ     = 2'd0;
  localparam logic [1:0] RING_WRITE    = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;

  localparam logic [2:0] RING_OK         = 3'd0;
  localparam logic [2:0] RING_CORE_RESET = 3'd1;
  localparam logic [2:0] RING_BUSY       = 3'd2;
  localparam logic [2:0] RING_BAD_ADDR   = 3'd3;
  localparam logic [2:0] RING_FULL       = 3'd4;

  // Register map, byte addresses
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_SCRATCH    = 12'h008;
  localparam logic [11:0] REG_UNPACK_JOB = 12'h010;
  localparam logic [11:0] REG_PACK_JOB   = 12'h014;
  localparam logic [11:0] REG_DRAIN_JOB  = 12'h018;
  localparam logic [11:0] REG_JOB_STATUS = 12'h01C;
  localparam logic [11:0] REG_ERROR      = 12'h020;
  localparam logic [11:0] REG_BUF_CFG    = 12'h100;
  localparam logic [11:0] REG_BUF_PTR    = 12'h400;

  localparam logic [31:0] RING_ID_VALUE = 32'h444D_5501;

  // TAP
  localparam int TAP_IR_BITS = 4;
  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE   = 4'b0010;
  localparam logic [3:0] IR_BIST_START  = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE  = 32'h1D3A_0001;

endpackage
