library (malformed) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (AOI21x1_ASAP7_75t_SL) {
    area : 0.0875;
    pin (A1) {
      direction : input;
    }
    pin (A2) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A1 * !B) + + (!A2 * !B)";
    }
  }
}
