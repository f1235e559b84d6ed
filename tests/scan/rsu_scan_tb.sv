`timescale 1ns/1ps

module rsu_scan_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED_BITS = 128;       // bits compared at each scan_out
  localparam real HALF_PERIOD_NS = 5.0;    // shift at 100 MHz on both clocks

  // CLOCKS
  // Both clocks run in phase, so one negative edge serves every chain for
  // driving scan_in and sampling scan_out.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(HALF_PERIOD_NS) begin
    core_clk = ~core_clk;
    ring_clk = ~ring_clk;
  end

  // PORTS
  logic         rec_ready;
  logic         pkt_valid;
  logic [127:0] pkt_data;
  logic [15:0]  pkt_header;
  logic         pkt_last;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic [31:0]  ring_out_data;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  rsu dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .rec_valid      (1'b0),
    .rec_ready      (rec_ready),
    .rec_data       ('0),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (1'b0),
    .pkt_data       (pkt_data),
    .pkt_header     (pkt_header),
    .pkt_last       (pkt_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_sof    (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAIN TABLE
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  initial begin
    string path;
    int file;
    int chain;
    int size;
    int flip;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open %s", path);
    end
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
    end
    while ($fscanf(file, "%d %d %d", chain, size, flip) == 3) begin
      length[chain] = size;
      inverted[chain] = flip[0];
      longest = (size > longest) ? size : longest;
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] == 0) begin
        $fatal(1, "scan: chain %0d has no length in %s", i, path);
      end
    end
  end

  // PATTERN
  // A scrambled bit of chain and cycle, so a chain one flop longer or shorter
  // than listed fails about half of its compares.
  function automatic bit pattern(int chain, int cycle);
    logic [31:0] mixed;
    mixed = cycle * 32'h9E3779B1 + chain * 32'h85EBCA77;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B3C6D;
    return mixed[17];
  endfunction

  // SHIFT AND COMPARE
  // The bit driven before edge t leaves scan_out after edge t + length - 1.
  int errors [CHAINS];
  int compared [CHAINS];

  initial begin
    int first;
    bit expected;
    #1;
    for (int i = 0; i < CHAINS; i++) begin
      errors[i] = 0;
      compared[i] = 0;
    end
    for (int cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      @(negedge core_clk);
      for (int i = 0; i < CHAINS; i++) begin
        first = cycle - length[i];
        if (first >= 0 && first < CHECKED_BITS) begin
          expected = pattern(i, first) ^ inverted[i];
          compared[i]++;
          if (scan_out[i] !== expected) begin
            errors[i]++;
            if (errors[i] <= 3) begin
              $error("chain %0d: bit %0d out as %b, expected %b", i, first, scan_out[i], expected);
            end
          end
        end
        scan_in[i] = pattern(i, cycle);
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("scan: chain %0d, %0d flops, %s, %0d of %0d bits wrong", i, length[i],
               inverted[i] ? "inverted" : "upright", errors[i], compared[i]);
      if (errors[i] != 0 || compared[i] != CHECKED_BITS) begin
        $error("scan: chain %0d FAIL", i);
      end
    end
    $finish;
  end

endmodule
