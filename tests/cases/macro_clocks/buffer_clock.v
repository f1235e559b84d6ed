module rsu (core_clk, scan_en);
  input core_clk;
  input scan_en;
  wire read_enable_n;
  wire read_enable;
  wire write_enable_n;
  wire write_enable;
  wire macro_clk;

  DFFHQNx1_ASAP7_75t_R \g_bank[0].u_bank.read_enable$_DFFE_PP_  (.QN(read_enable_n), .CLK(core_clk));
  INVx2_ASAP7_75t_R _001_ (.A(read_enable_n), .Y(read_enable));
  DFFHQNx1_ASAP7_75t_R \g_bank[0].u_bank.write_enable$_DFF_P_  (.QN(write_enable_n), .CLK(core_clk));
  INVx2_ASAP7_75t_R _002_ (.A(write_enable_n), .Y(write_enable));
  BUFx12_ASAP7_75t_L macro_clkbuf_0 (.A(core_clk), .Y(macro_clk));
  fakeregfile_128x64 \g_bank[0].u_bank.u_sram.u_macro  (.rclk(macro_clk), .wclk(macro_clk),
    .ren_in(read_enable), .wen_in(write_enable));
endmodule
