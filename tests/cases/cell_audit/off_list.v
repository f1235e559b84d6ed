module rsu (a, b, c, y, s);
  input a;
  input b;
  input c;
  output y;
  output s;

  wire n1;

  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  FAx1_ASAP7_75t_R u_adder (.A(n1), .B(b), .CI(c), .CON(y), .SN(s));
endmodule
