// Reset synchroniser, synchronous on both assertion and release.
module rsu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,      // raw pin, asynchronous
  input  logic test_mode,
  output logic rst_n_out
);

  // In test mode the pin is ignored so that scan controls every flop
  logic request_n;
  logic stage1;
  logic stage2;

  assign request_n = rst_n_in | test_mode;

  always_ff @(posedge clk) begin
    stage1 <= request_n;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
