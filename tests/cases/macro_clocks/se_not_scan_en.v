module rsu (core_clk, scan_en, test_mode);
  input core_clk;
  input scan_en;
  input test_mode;
  wire [6:0] read_address;
  wire read_enable_n;
  wire read_enable;
  wire read_enable_held;
  wire read_next;
  wire write_enable_n;
  wire write_enable;
  wire write_next;
  wire scan_en_n;
  wire scan_en_buffered;
  wire scan_en_leaf;
  wire read_clk;
  wire write_clk;

  SDFHx1_ASAP7_75t_R \g_bank[0].u_bank.read_enable$_DFFE_PP_  (.QN(read_enable_n), .CLK(core_clk), .D(read_next),
    .SE(scan_en_leaf), .SI(write_enable_n));
  INVx2_ASAP7_75t_R _001_ (.A(read_enable_n), .Y(read_enable));
  HB1xp67_ASAP7_75t_R hold1 (.A(read_enable), .Y(read_enable_held));
  DFFHQNx1_ASAP7_75t_R \g_bank[0].u_bank.write_enable$_DFF_P_  (.QN(write_enable_n), .CLK(core_clk), .D(write_next));
  INVxp67_ASAP7_75t_R _002_ (.A(write_enable_n), .Y(write_enable));
  INVx4_ASAP7_75t_R rebuffer1 (.A(scan_en), .Y(scan_en_n));
  INVx2_ASAP7_75t_R rebuffer2 (.A(scan_en_n), .Y(scan_en_buffered));
  BUFx2_ASAP7_75t_R rebuffer3 (.A(test_mode), .Y(scan_en_leaf));
  ICGx8DC_ASAP7_75t_L \g_bank[0].u_bank.u_sram.u_read_gate.u_icg  (.GCLK(read_clk), .CLK(core_clk),
    .ENA(read_enable_held), .SE(scan_en_leaf));
  ICGx8DC_ASAP7_75t_L \g_bank[0].u_bank.u_sram.u_write_gate.u_icg  (.GCLK(write_clk), .CLK(core_clk),
    .ENA(write_enable), .SE(scan_en_leaf));
  fakeregfile_128x64 \g_bank[0].u_bank.u_sram.u_macro  (.rclk(read_clk), .wclk(write_clk),
    .ren_in(read_enable), .wen_in(write_enable), .raddr_in(read_address), .waddr_in({ read_address[6:1], 1'b0 }));
endmodule
