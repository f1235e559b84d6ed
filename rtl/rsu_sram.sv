// Bank SRAM wrapper around one fakeregfile_128x64 macro. Each port is clocked
// only at the edges where its enable is high.
module rsu_sram (
  input  logic        clk,
  input  logic        rst_n,      // only qualifies the checks
  input  logic        scan_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic read_clk;
  logic write_clk;

  rsu_macro_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  rsu_macro_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rdata_out (rdata)
  );

  // A port's clock is high in a cycle exactly when its enable was high at the
  // cycle's rising edge. Checked at the falling edge, where $past gives the
  // enable as the gate latched it. Shift opens every gate and is left out.
  read_clock_follows_enable : assert property (
    @(negedge clk) disable iff (rst_n !== 1'b1)
      $past(scan_en) === 1'b0 |-> read_clk === $past(ren)
  );

  write_clock_follows_enable : assert property (
    @(negedge clk) disable iff (rst_n !== 1'b1)
      $past(scan_en) === 1'b0 |-> write_clk === $past(wen)
  );

  // No edge may read and write the same word, because the macro gives no defined data then
  same_word_read_write : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(ren && wen && raddr == waddr)
  );

endmodule
