/* Test input of scripts/view_corners.py: a one-cell timing view with
   one output arc and the clock tree paths, written by hand. */
library (view_case) {
  time_unit : "1ps";
  cell (view_case) {
    pin (clk) {
      direction : input;
      clock : true;
      timing () {
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("120, 125"); }
      }
      timing () {
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("139, 144"); }
      }
    }
    pin (q) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("185, 205", \
                                     "195, 215"); }
        cell_fall (scalar) { values ("170, 190"); }
      }
    }
  }
}
