// ----------------------------------------------------------------------
// fakeram_256x128.sv   Simulation model of the 256x128 bank macro
// ----------------------------------------------------------------------

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];
  logic [127:0] stuck_mask;
  logic [127:0] stuck_value;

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
            if (found && bit_index >= 0 && bit_index < 128) begin
              stuck_mask[bit_index]  = 1'b1;
              stuck_value[bit_index] = (bit_value != 0);
              $display("%s: bit %0d stuck at %0d", path, bit_index, bit_value != 0);
            end
          end
        end
      end
    end
  end

  // One access a cycle, read data registered
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= (mem[addr_in] & ~stuck_mask) | (stuck_value & stuck_mask);
    end
  end

endmodule
