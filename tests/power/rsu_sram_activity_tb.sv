`timescale 1ns/1ps

module rsu_sram_activity_tb;

  rsu_tb bench ();

  // WINDOW
  // The bench opens and closes its window at a core edge, so it is sampled at
  // the falling edge after. The edges counted are then those after the opening
  // edge up to and including the closing one.
  bit     counting = 0;
  longint window_edges = 0;
  realtime first_edge_ns = 0;
  realtime last_edge_ns = 0;

  always @(negedge bench.core_clk)
    counting <= bench.window_open;

  always @(posedge bench.core_clk) begin
    if (counting) begin
      if (window_edges == 0)
        first_edge_ns = $realtime;
      last_edge_ns = $realtime;
      window_edges++;
    end
  end

  // BANKS
  longint write_edges [8];
  longint read_edges [8];
  longint wclk_edges [8];
  longint rclk_edges [8];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    initial begin
      write_edges[b] = 0;
      read_edges[b] = 0;
      wclk_edges[b] = 0;
      rclk_edges[b] = 0;
    end

    // The enables are registers, so at the edge they still hold the value the
    // port clock gate latched for it.
    always @(posedge bench.core_clk) begin
      if (counting) begin
        if (bench.dut.g_bank[b].u_bank.write_enable === 1'b1)
          write_edges[b]++;
        if (bench.dut.g_bank[b].u_bank.read_enable === 1'b1)
          read_edges[b]++;
      end
    end

    always @(posedge bench.dut.g_bank[b].u_bank.u_sram.u_macro.wclk)
      if (counting)
        wclk_edges[b]++;

    always @(posedge bench.dut.g_bank[b].u_bank.u_sram.u_macro.rclk)
      if (counting)
        rclk_edges[b]++;
  end

  // SUMMARY
  final begin
    $display("SRAM_ACTIVITY window edges %0d first_ns %0.3f last_ns %0.3f period_ns %0.3f",
             window_edges, first_edge_ns, last_edge_ns, bench.core_period_ns);
    for (int b = 0; b < 8; b++)
      $display("SRAM_ACTIVITY bank %0d write_enable %0d read_enable %0d wclk %0d rclk %0d", b,
               write_edges[b], read_edges[b], wclk_edges[b], rclk_edges[b]);
    if (window_edges == 0)
      $error("sram activity: the workload window never opened");
  end

endmodule
