module rsu (clk,
    a,
    y);
 input clk;
 input a;
 output [1:0] y;

 wire clknet_0_clk;
 wire gclk;
 wire gclk_leaf;
 wire enable;
 wire bank_q;
 wire drain_q;
 wire _000001_;
 wire _000002_;
 wire [1:0] rdata;

 BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_R \g_bank[0].u_bank.u_gate.u_icg  (.CLK(clknet_0_clk),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gclk));
 BUFx2_ASAP7_75t_R clkbuf_leaf_0__000003_ (.A(gclk),
    .Y(gclk_leaf));
 DFFHQNx1_ASAP7_75t_R \g_bank[0].u_bank.data[0]$_DFF_P_  (.CLK(gclk_leaf),
    .D(_000001_),
    .QN(bank_q));
 DFFHQNx1_ASAP7_75t_R \u_drain.state$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_000002_),
    .QN(drain_q));
 DFFHQNx1_ASAP7_75t_R spare_c0_dff_0 (.CLK(clknet_0_clk),
    .D(1'b0),
    .QN());
 NAND2xp5_ASAP7_75t_R _000004_ (.A(a),
    .B(bank_q),
    .Y(_000001_));
 INVx1_ASAP7_75t_R _000005_ (.A(drain_q),
    .Y(_000002_));
 INVx1_ASAP7_75t_R _000006_ (.A(drain_q),
    .Y(y[0]));
 BUFx2_ASAP7_75t_R output1 (.A(rdata[1]),
    .Y(y[1]));
 INVx1_ASAP7_75t_R _000007_ (.A(rdata[0]),
    .Y(enable));
 fakeregfile_128x64 \g_bank[0].u_bank.u_sram.u_macro  (.rdata_out({rdata[1],
    rdata[0]}),
    .rclk(clknet_0_clk),
    .wclk(clknet_0_clk),
    .ren_in(bank_q),
    .wen_in(bank_q));
endmodule
