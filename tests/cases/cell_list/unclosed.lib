library (unclosed) {
  time_unit : "1ps";
  cell (INVx1_TEST) {
    pin (Y) {
      direction : output;
      function : "(!A)";
    }
