library (only_barred) {
  time_unit : "1ps";
  cell (MAJx2_TEST) {
    pin (Y) {
      direction : output;
      function : "(A * B) + (A * C) + (B * C)";
    }
  }
  cell (AO31x2_TEST) {
    pin (Y) {
      direction : output;
      function : "(A1 * A2 * A3) + (B)";
    }
  }
  cell (NAND2xp33_TEST) {
    pin (Y) {
      direction : output;
      function : "(!A) + (!B)";
    }
  }
}
