// Bank SRAM wrapper around one fakeregfile_128x64 macro.
module rsu_sram (
  input  logic        clk,
  input  logic        rst_n,      // only qualifies the collision check
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rdata_out (rdata)
  );

  // No edge may read and write the same word, because the macro gives no defined data then
  same_word_read_write : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(ren && wen && raddr == waddr)
  );

endmodule
