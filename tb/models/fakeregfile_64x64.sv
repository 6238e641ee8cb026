// ----------------------------------------------------------------------
// fakeregfile_64x64.sv Simulation model of the 64x64 staging macro
// ----------------------------------------------------------------------

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:63];
  logic [63:0] stuck_mask;
  logic [63:0] stuck_value;

  // Stuck bits from +stuck_at=PATH:BIT:VALUE[,PATH:BIT:VALUE...]
  initial begin
    string arg;
    string entry;
    string path;
    string here;
    int    start;
    int    colon1;
    int    colon2;
    int    bit_index;
    int    bit_value;
    bit    found;

    stuck_mask  = '0;
    stuck_value = '0;
    here = $sformatf("%m");
    if ($value$plusargs("stuck_at=%s", arg)) begin
      start = 0;
      for (int stop = 0; stop <= arg.len(); stop++) begin
        if (stop == arg.len() || arg.getc(stop) == ",") begin
          entry  = arg.substr(start, stop - 1);
          start  = stop + 1;
          colon1 = -1;
          colon2 = -1;
          for (int i = 0; i < entry.len(); i++) begin
            if (entry.getc(i) == ":") begin
              if (colon1 < 0)
                colon1 = i;
              else if (colon2 < 0)
                colon2 = i;
            end
          end
          if (colon1 > 0 && colon2 > colon1) begin
            path      = {entry.substr(0, colon1 - 1), ".u_macro"};
            bit_index = entry.substr(colon1 + 1, colon2 - 1).atoi();
            bit_value = entry.substr(colon2 + 1, entry.len() - 1).atoi();
            found     = 1'b0;
            // A block inside this module adds its own scope to the path, so match it anywhere
            for (int i = 0; i + path.len() <= here.len(); i++) begin
              if (here.substr(i, i + path.len() - 1) == path &&
                  (i == 0 || here.getc(i - 1) == ".") &&
                  (i + path.len() == here.len() || here.getc(i + path.len()) == "."))
                found = 1'b1;
            end
            if (found && bit_index >= 0 && bit_index < 64) begin
              stuck_mask[bit_index]  = 1'b1;
              stuck_value[bit_index] = (bit_value != 0);
              $display("%s: bit %0d stuck at %0d", path, bit_index, bit_value != 0);
            end
          end
        end
      end
    end
  end

  // Write port, bit mask
  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read port, data registered
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= (mem[raddr_in] & ~stuck_mask) | (stuck_value & stuck_mask);
  end

endmodule
