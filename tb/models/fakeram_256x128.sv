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

  // Name matching for the stuck bits
  function automatic bit word_char(byte c);
    return (c >= "a" && c <= "z") || (c >= "A" && c <= "Z") || (c >= "0" && c <= "9") || c == "_";
  endfunction

  // A name counts where no letter or digit stands before it and no word
  // character after it, so that a flattened netlist's u_u_bank0.u_macro or
  // u_bank0/u_macro matches u_bank0 as well as the RTL's u_bank0.u_macro.
  function automatic int find_name(string here, string name, int from);
    byte previous;
    for (int i = from; i + name.len() <= here.len(); i++) begin
      previous = (i == 0) ? "." : here.getc(i - 1);
      if (here.substr(i, i + name.len() - 1) == name &&
          !(word_char(previous) && previous != "_") &&
          (i + name.len() == here.len() || !word_char(here.getc(i + name.len()))))
        return i;
    end
    return -1;
  endfunction

  // Stuck bits from +stuck_at=SLICE.MACRO:BIT:VALUE[,...], such as
  // u_slice_1.u_bank0:5:1. The slice's instance and the macro's wrapper
  // are found apart in this model's path, in that order.
  initial begin
    string arg;
    string entry;
    string path;
    string slice_name;
    string macro_name;
    string here;
    int    start;
    int    colon1;
    int    colon2;
    int    bit_index;
    int    bit_value;
    int    dot;
    int    slice_at;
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
            path      = entry.substr(0, colon1 - 1);
            bit_index = entry.substr(colon1 + 1, colon2 - 1).atoi();
            bit_value = entry.substr(colon2 + 1, entry.len() - 1).atoi();
            dot       = -1;
            for (int i = 0; i < path.len(); i++)
              if (path.getc(i) == ".")
                dot = i;
            slice_name = (dot > 0) ? path.substr(0, dot - 1) : "";
            macro_name = path.substr(dot + 1, path.len() - 1);
            slice_at   = (dot > 0) ? find_name(here, slice_name, 0) : 0;
            found      = slice_at >= 0 && find_name(here, macro_name, slice_at) >= 0;
            if (found && bit_index >= 0 && bit_index < 128) begin
              stuck_mask[bit_index]  = 1'b1;
              stuck_value[bit_index] = (bit_value != 0);
              $display("%s: bit %0d stuck at %0d", here, bit_index, bit_value != 0);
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
