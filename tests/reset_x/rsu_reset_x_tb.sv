`timescale 1ns/1ps

module rsu_reset_x_tb;

  // CLOCKS AND RESETS
  localparam real CORE_HALF_NS = 0.4545;
  localparam real RING_HALF_NS = 2.5;
  localparam int  CORE_RESET_CYCLES = 6;   // minimum lengths of the interface specification
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  CORE_ACTED_EDGES = 4;    // no record or beat from this edge after assertion
  localparam int  RING_ACTED_EDGES = 3;
  localparam int  CORE_CHECK_CYCLES = 600;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // PORTS
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [511:0] rec_data = '0;
  logic         pkt_valid;
  logic         pkt_ready = 1'b1;
  logic [127:0] pkt_data;
  logic [15:0]  pkt_header;
  logic         pkt_last;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sof = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  rsu dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (pkt_ready),
    .pkt_data       (pkt_data),
    .pkt_header     (pkt_header),
    .pkt_last       (pkt_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RESET RELEASE
  // Each reset is released half a cycle after its last edge in reset, so the
  // synchroniser sees exactly the minimum number of edges.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // CORE OUTPUTS
  int errors = 0;
  int core_samples = 0;
  int ring_samples = 0;

  initial begin
    repeat (CORE_ACTED_EDGES) @(posedge core_clk);
    repeat (CORE_CHECK_CYCLES) begin
      @(negedge core_clk);
      core_samples++;
      if ($isunknown({rec_ready, pkt_valid})) begin
        report_error($sformatf("rec_ready %b pkt_valid %b", rec_ready, pkt_valid));
      end else if (!pkt_valid && (pkt_last !== 1'b0 || pkt_header !== '0 || pkt_data !== '0)) begin
        report_error($sformatf("pkt_valid low with pkt_last %b pkt_header %h pkt_data %h",
                               pkt_last, pkt_header, pkt_data));
      end else if ($isunknown({pkt_last, pkt_header})) begin
        report_error($sformatf("pkt_valid high with pkt_last %b pkt_header %h", pkt_last, pkt_header));
      end
    end
  end

  // RING OUTPUTS
  initial begin
    repeat (RING_ACTED_EDGES) @(posedge ring_clk);
    forever begin
      @(negedge ring_clk);
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        report_error($sformatf("ring_out_valid %b", ring_out_valid));
      end else if (!ring_out_valid && (ring_out_sof !== 1'b0 || ring_out_data !== '0)) begin
        report_error($sformatf("ring_out_valid low with ring_out_sof %b ring_out_data %h",
                               ring_out_sof, ring_out_data));
      end else if ($isunknown(ring_out_sof)) begin
        report_error($sformatf("ring_out_valid high with ring_out_sof %b", ring_out_sof));
      end
    end
  end

  function automatic void report_error(string text);
    errors++;
    if (errors <= 20) begin
      $error("%0.3f ns: %s", $realtime, text);
    end
  endfunction

  // END
  initial begin
    #(CORE_ACTED_EDGES * 2 * CORE_HALF_NS + (CORE_CHECK_CYCLES + 1) * 2 * CORE_HALF_NS);
    $display("reset_x: %0d core and %0d ring samples, %0d unknown or nonzero outputs",
             core_samples, ring_samples, errors);
    if (errors == 0 && core_samples == CORE_CHECK_CYCLES && ring_samples > 0) begin
      $display("reset_x: PASS");
    end else begin
      $error("reset_x: FAIL");
    end
    $finish;
  end

endmodule
