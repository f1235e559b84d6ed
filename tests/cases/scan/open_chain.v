module rsu (core_clk, scan_en, scan_in, scan_out, d);
  input core_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input d;

  wire link;
  wire open_link;

  SDFHx1_ASAP7_75t_R first (.CLK(core_clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(link));
  SDFHx1_ASAP7_75t_R second (.CLK(core_clk), .D(d), .SE(scan_en), .SI(link), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R third (.CLK(core_clk), .D(d), .SE(scan_en), .SI(open_link), .QN(scan_out[1]));
endmodule
