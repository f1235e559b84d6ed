// Ray sorting unit stand-in whose ready flop has no reset, so it stays unknown.
module rsu (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [511:0] rec_data,
  output logic         pkt_valid,
  input  logic         pkt_ready,
  output logic [127:0] pkt_data,
  output logic [15:0]  pkt_header,
  output logic         pkt_last,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_sof,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_sof,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic ready;

  always_ff @(posedge core_clk) begin
    ready <= ready | rec_valid;
  end

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_rst_n & ring_in_valid;
  end

  assign rec_ready = ready;
  assign pkt_valid = 1'b0;
  assign pkt_data = '0;
  assign pkt_header = '0;
  assign pkt_last = 1'b0;
  assign ring_out_sof = 1'b0;
  assign ring_out_data = '0;
  assign scan_out = '0;

endmodule
