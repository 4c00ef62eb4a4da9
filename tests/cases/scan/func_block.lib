library (scan_block_TT) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (scan_block) {
    area : 10;
    pin (clk) { direction : input; capacitance : 1; clock : true; }
    pin (scan_en) { direction : input; capacitance : 1; }
    pin (scan_in) { direction : input; capacitance : 1; }
    pin (scan_out) { direction : output; }
  }
}
