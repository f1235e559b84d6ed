module rsu (core_clk, scan_en);
  input core_clk;
  input scan_en;
  wire [1:0] read_enable_n;
  wire [1:0] read_enable;
  wire [1:0] write_enable_n;
  wire [1:0] write_enable;
  wire [1:0] read_clk;
  wire [1:0] write_clk;
  wire scan_en_leaf;

  BUFx4_ASAP7_75t_R rebuffer1 (.A(scan_en), .Y(scan_en_leaf));
  DFFHQNx1_ASAP7_75t_R \g_bank[0].u_bank.read_enable$_DFFE_PP_  (.QN(read_enable_n[0]), .CLK(core_clk));
  INVx2_ASAP7_75t_R _001_ (.A(read_enable_n[0]), .Y(read_enable[0]));
  DFFHQNx1_ASAP7_75t_R \g_bank[0].u_bank.write_enable$_DFF_P_  (.QN(write_enable_n[0]), .CLK(core_clk));
  INVx2_ASAP7_75t_R _002_ (.A(write_enable_n[0]), .Y(write_enable[0]));
  DFFHQNx1_ASAP7_75t_R \g_bank[1].u_bank.read_enable$_DFFE_PP_  (.QN(read_enable_n[1]), .CLK(core_clk));
  INVx2_ASAP7_75t_R _003_ (.A(read_enable_n[1]), .Y(read_enable[1]));
  DFFHQNx1_ASAP7_75t_R \g_bank[1].u_bank.write_enable$_DFF_P_  (.QN(write_enable_n[1]), .CLK(core_clk));
  INVx2_ASAP7_75t_R _004_ (.A(write_enable_n[1]), .Y(write_enable[1]));
  ICGx8DC_ASAP7_75t_L \g_bank[0].u_bank.u_sram.u_read_gate.u_icg  (.GCLK(read_clk[0]), .CLK(core_clk),
    .ENA(read_enable[1]), .SE(scan_en_leaf));
  ICGx8DC_ASAP7_75t_L \g_bank[0].u_bank.u_sram.u_write_gate.u_icg  (.GCLK(write_clk[0]), .CLK(core_clk),
    .ENA(write_enable[0]), .SE(scan_en_leaf));
  ICGx8DC_ASAP7_75t_L \g_bank[1].u_bank.u_sram.u_read_gate.u_icg  (.GCLK(read_clk[1]), .CLK(core_clk),
    .ENA(read_enable[1]), .SE(scan_en_leaf));
  ICGx8DC_ASAP7_75t_L \g_bank[1].u_bank.u_sram.u_write_gate.u_icg  (.GCLK(write_clk[1]), .CLK(core_clk),
    .ENA(write_enable[1]), .SE(scan_en_leaf));
  fakeregfile_128x64 \g_bank[0].u_bank.u_sram.u_macro  (.rclk(read_clk[0]), .wclk(write_clk[0]));
  fakeregfile_128x64 \g_bank[1].u_bank.u_sram.u_macro  (.rclk(read_clk[1]), .wclk(write_clk[1]));
endmodule
