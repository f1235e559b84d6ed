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
  localparam int  BURST_START_CYCLES = 16;
  localparam int  BURST_BINS = 4;
  localparam int  BIN_BEATS = 4;          // four lanes, so 16 records fill a bin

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

  // RECORD BURST
  // Hits with shader keys 1 to 4 fill bin 9 of bank 1, bin 9 of bank 6, bin 8 of bank 3
  // and bin 8 of bank 0. Each full bin is claimed and leaves as one packet, so both read
  // channels and the claim rotation run while the outputs are watched.
  int beats_sent = 0;

  function automatic logic [127:0] hit_record(input logic [15:0] key, input logic [23:0] ray_id);
    return {1'b1, 1'b1, 3'b000, 3'b000, ray_id, 80'd0, key};
  endfunction

  initial begin
    repeat (BURST_START_CYCLES) @(negedge core_clk);
    for (int bin = 0; bin < BURST_BINS; bin++) begin
      for (int beat = 0; beat < BIN_BEATS; beat++) begin
        rec_valid = 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
          rec_data[128*lane +: 128] = hit_record(16'(bin + 1), 24'(16 * bin + 4 * beat + lane));
        end
        while (rec_ready !== 1'b1) @(negedge core_clk);
        @(negedge core_clk);
        beats_sent++;
      end
    end
    rec_valid = 1'b0;
    rec_data  = '0;
  end

  // CORE OUTPUTS
  // SRAM words are read only after they have been written, so pkt_data must be known
  // whenever pkt_valid is high.
  int errors = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int packet_beats = 0;
  int packets = 0;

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
      end else if ($isunknown({pkt_last, pkt_header, pkt_data})) begin
        report_error($sformatf("pkt_valid high with pkt_last %b pkt_header %h pkt_data %h",
                               pkt_last, pkt_header, pkt_data));
      end else if (pkt_valid) begin
        packet_beats++;
        if (pkt_header[15] !== 1'b1 || pkt_header[7:3] !== 5'b11110) begin
          report_error($sformatf("header %h is not that of a full hit bin", pkt_header));
        end
        if (pkt_last) begin
          packets++;
        end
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
    $display("reset_x: %0d of %0d record beats sent, %0d packets in %0d beats out",
             beats_sent, BURST_BINS * BIN_BEATS, packets, packet_beats);
    if (errors == 0 && core_samples == CORE_CHECK_CYCLES && ring_samples > 0
        && beats_sent == BURST_BINS * BIN_BEATS && packets == BURST_BINS
        && packet_beats == BURST_BINS * BIN_BEATS) begin
      $display("reset_x: PASS");
    end else begin
      $error("reset_x: FAIL");
    end
    $finish;
  end

endmodule
