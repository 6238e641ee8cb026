// ----------------------------------------------------------------------
// dmu_tb_pkg.sv        Bench constants, descriptors and failure count
// ----------------------------------------------------------------------

package dmu_tb_pkg;

  import dmu_pkg::*;

  // ----------------------------------------------------------------------
  // Clocks and latencies
  // ----------------------------------------------------------------------

  localparam real RING_PERIOD_NS = 5.0;
  localparam real TCK_PERIOD_NS  = 40.0;

  // A reset reaches its domain's ports within this many edges of the pin
  // falling, and leaves them within as many after it rises.
  localparam int CORE_RESET_EDGES = 5;
  localparam int RING_RESET_EDGES = 5;

  // Latency bounds in core cycles, with the streams and banks otherwise idle
  localparam int PACK_TO_UNPACK_CYCLES = 38;
  localparam int BIST_CYCLES           = 6000;
  localparam int RING_LOCAL_CYCLES     = 2;

  localparam int RING_TIMEOUT_CYCLES = 200;
  localparam int NOC_ROUTER_DEPTH    = 4;

  // ----------------------------------------------------------------------
  // ERROR register bits
  // ----------------------------------------------------------------------

  localparam int ERR_OVERFLOW       = 0;
  localparam int ERR_UNDERFLOW      = 1;
  localparam int ERR_BAD_DESC       = 2;
  localparam int ERR_PACK_LAST      = 3;
  localparam int ERR_FILL_LAST      = 4;
  localparam int ERR_DRAIN_LAST     = 5;
  localparam int ERR_XBAR_CONFLICT  = 6;
  localparam int ERR_BAD_CFG        = 7;

  // ----------------------------------------------------------------------
  // Register addresses
  // ----------------------------------------------------------------------

  function automatic logic [11:0] buf_cfg_addr(int buffer);
    return REG_BUF_CFG + 12'(4 * buffer);
  endfunction

  function automatic logic [11:0] buf_ptr_addr(int buffer, int slice);
    return REG_BUF_PTR + 12'(32 * buffer + 4 * slice);
  endfunction

  function automatic logic [31:0] buf_cfg_value(int base, int size);
    logic [31:0] value;
    value        = '0;
    value[8:0]   = 9'(base);
    value[25:16] = 10'(size);
    return value;
  endfunction

  // ----------------------------------------------------------------------
  // Job descriptors
  // ----------------------------------------------------------------------

  function automatic logic [31:0] job_desc(int buffer, logic [1:0] format, logic layout,
                                           logic [1:0] transpose, int tiles, int tag = 0);
    /*verilator no_inline_task*/
    logic [31:0] desc;
    desc                                   = '0;
    desc[DESC_BUF_LSB +: 5]                = 5'(buffer);
    desc[DESC_FMT_LSB +: 2]                = format;
    desc[DESC_LAYOUT_BIT]                  = layout;
    desc[DESC_XPOSE_LSB +: 2]              = transpose;
    desc[DESC_TILES_LSB +: 8]              = 8'(tiles - 1);
    desc[DESC_TAG_LSB +: 8]                = 8'(tag);
    return desc;
  endfunction

  function automatic logic [15:0] fill_header(int buffer, logic [1:0] format, logic last, int tag = 0);
    logic [15:0] header;
    header                 = '0;
    header[HDR_BUF_LSB +: 5] = 5'(buffer);
    header[HDR_FMT_LSB +: 2] = format;
    header[HDR_LAST_BIT]     = last;
    header[HDR_TAG_LSB +: 8] = 8'(tag);
    return header;
  endfunction

  function automatic string format_name(logic [1:0] format);
    case (format)
      FMT_BF16: return "BF16";
      FMT_E4M3: return "E4M3";
      FMT_E5M2: return "E5M2";
      default:  return "BFP8";
    endcase
  endfunction

  function automatic string layout_name(logic layout);
    return (layout == LAYOUT_FACE) ? "face" : "row-major";
  endfunction

  function automatic string xpose_name(logic [1:0] transpose);
    case (transpose)
      XPOSE_NONE: return "no";
      XPOSE_FACE: return "face";
      default:    return "full";
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Failures
  // ----------------------------------------------------------------------

  int failures = 0;
  int checks   = 0;

  // Print every failure but stop listing after a screenful, so one broken
  // lane does not bury the rest of the log.
  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void passed_check();
    checks++;
  endfunction

endpackage
