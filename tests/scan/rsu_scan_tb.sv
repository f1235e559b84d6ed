`timescale 1ns/1ps

// MACRO CLOCK PINS
package scan_macro_clocks;
  int pins = 0;
  int errors = 0;
  int shift_checks = 0;      // pin cycles with scan_en high, each needing a pulse
  int capture_checks = 0;    // pin cycles after shift
  int closed_pins = 0;       // pins seen without a pulse after shift
endpackage

// The netlist carries no assertions, so this checker stands in for the wrapper's two at the
// macro pins. A port's clock must pulse in a cycle exactly when scan_en or the port's enable was
// high before the cycle's rising edge, which is when the gate's latch closes.
module scan_macro_clock_checker (
  input logic clk,
  input logic scan_en,
  input logic rclk,
  input logic wclk,
  input logic ren_in,
  input logic wen_in
);

  clocking rise @(posedge clk);
    input scan_en, ren_in, wen_in;
  endclocking

  clocking fall @(negedge clk);
    input rclk, wclk;
  endclocking

  logic       started = 1'b0;
  logic       shift;
  logic [1:0] open;
  logic [1:0] closed_after_shift = '0;

  initial scan_macro_clocks::pins += 2;

  always @(rise) begin
    started = 1'b1;
    shift   = rise.scan_en;
    open    = {rise.wen_in, rise.ren_in} | {2{rise.scan_en}};
  end

  always @(fall) begin
    if (started) begin
      check_pin(0, "rclk", fall.rclk);
      check_pin(1, "wclk", fall.wclk);
    end
  end

  function automatic void check_pin(int port, string name, logic pulse);
    if (shift === 1'b1) begin
      scan_macro_clocks::shift_checks++;
    end else begin
      scan_macro_clocks::capture_checks++;
      if (pulse === 1'b0 && !closed_after_shift[port]) begin
        closed_after_shift[port] = 1'b1;
        scan_macro_clocks::closed_pins++;
      end
    end
    if (shift !== 1'b1 && $isunknown(open[port])) begin
      report_error($sformatf("%m %s: enable unknown after shift", name));
    end else if (pulse !== open[port]) begin
      report_error($sformatf("%m %s: %b in a cycle where the gate was %s, scan_en %b", name, pulse,
                             open[port] ? "open" : "closed", shift));
    end
  endfunction

  function automatic void report_error(string text);
    scan_macro_clocks::errors++;
    if (scan_macro_clocks::errors <= 8) begin
      $error("macro clock: %0.1f ns: %s", $realtime, text);
    end
  endfunction

endmodule

module rsu_scan_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED_BITS = 128;       // bits compared at each scan_out
  localparam real HALF_PERIOD_NS = 5.0;    // shift at 100 MHz on both clocks
  localparam int MACRO_PINS = 16;          // a read and a write clock on each of eight macros
  localparam int CAPTURE_CYCLES = 8;       // functional cycles from the shifted state
  localparam int RESET_CYCLES = 8;         // port clocks held low from the fifth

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
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic         core_rst_n = 1'b1;

  rsu dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  bind fakeregfile_128x64 scan_macro_clock_checker u_scan_clock_checker (
    .clk     (rsu_scan_tb.core_clk),
    .scan_en (rsu_scan_tb.scan_en),
    .rclk    (rclk),
    .wclk    (wclk),
    .ren_in  (ren_in),
    .wen_in  (wen_in)
  );

  int shift_edges = 0;
  int capture_edges = 0;

  always @(posedge core_clk) begin
    if (scan_en) shift_edges++;
    else capture_edges++;
  end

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

    // AFTER SHIFT
    // Capture from the shifted state, then the core reset with test mode off, which clears
    // every port enable, so each macro clock must be seen closed.
    scan_en = 1'b0;
    repeat (CAPTURE_CYCLES) @(negedge core_clk);
    test_mode  = 1'b0;
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    #(HALF_PERIOD_NS / 2);

    $display("scan: macro clocks, %0d pins, %0d shift and %0d capture cycles, %0d pins closed after shift, %0d errors",
             scan_macro_clocks::pins, shift_edges, capture_edges, scan_macro_clocks::closed_pins,
             scan_macro_clocks::errors);
    if (scan_macro_clocks::pins != MACRO_PINS || scan_macro_clocks::errors != 0
        || scan_macro_clocks::shift_checks != MACRO_PINS * shift_edges
        || scan_macro_clocks::capture_checks != MACRO_PINS * capture_edges
        || scan_macro_clocks::closed_pins != MACRO_PINS) begin
      $error("scan: macro clocks FAIL");
    end
    $finish;
  end

endmodule
