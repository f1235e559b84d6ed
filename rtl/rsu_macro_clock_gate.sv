// Clock gate of one SRAM port. The macro's clock pin is a large load, so the
// gate is a strong one (about 40 ps and 50 ps of transition at SS).
module rsu_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en: the port clocks during shift
  output logic gated_clk
);

  ICGx8DC_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
