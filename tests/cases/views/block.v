module rsu (clk, din, dout);
  input clk;
  input din;
  output dout;

  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(din), .QN(dout));
endmodule
