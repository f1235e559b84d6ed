`timescale 1ns/1ps

module rsu_trial_check (
  input logic core_clk,
  input logic core_rst_n,
  input logic test_mode,
  input logic rec_valid,
  input logic rec_ready
);

  // Edge 1 is the first core_clk edge that samples core_rst_n high. The release opens the record
  // input on edge 4 after every core reset, the trial on edge 5.
  localparam int OPEN_EDGE  = 5;
  localparam int LIMIT_EDGE = 6;

  int resets_checked = 0;
  bit in_reset = 0;
  int edge_number = 0;                      // edge of this sample, 0 when idle
  bit reported = 0;
  bit ready_seen = 0;

  // READY AFTER THE CORE RESET
  // The sample at edge n shows rec_ready as edge n - 1 left it, and a beat is taken at edge n when
  // both handshake signals are high in it.
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1 && test_mode !== 1'b1) begin
      in_reset    = 1;
      edge_number = 0;
    end else begin
      if (in_reset) begin
        in_reset    = 0;
        edge_number = 1;
        reported    = 0;
        ready_seen  = 0;
      end

      if (edge_number != 0 && rec_ready === 1'b1)
        ready_seen = 1;

      if (edge_number != 0 && edge_number <= OPEN_EDGE && rec_ready !== 1'b0 && !reported) begin
        if (rec_valid === 1'b1 && rec_ready === 1'b1)
          $error("trial: beat taken at edge %0d of the core reset release, first allowed at edge %0d",
                 edge_number, OPEN_EDGE + 1);
        else
          $error("trial: rec_ready %b after edge %0d of the core reset release, expected low until edge %0d",
                 rec_ready, edge_number - 1, OPEN_EDGE);
        reported = 1;
      end

      if (edge_number == OPEN_EDGE + 1 && rec_ready !== 1'b1 && !reported) begin
        $error("trial: rec_ready %b after edge %0d of the core reset release, expected high", rec_ready,
               OPEN_EDGE);
        reported = 1;
      end

      if (edge_number == LIMIT_EDGE + 1) begin
        if (!ready_seen)
          $error("trial: rec_ready not high within %0d edges of the core reset release", LIMIT_EDGE);
        resets_checked++;
        edge_number = 0;
      end else if (edge_number != 0) begin
        edge_number++;
      end
    end
  end

  // SUMMARY
  final begin
    $display("trial: %0d resets checked", resets_checked);
    if (resets_checked == 0)
      $error("trial: no core reset checked");
  end

endmodule

// The trial's bench top holds the release bench and the checker. Sign-off refuses a bench that
// binds into any module, so the checker reads the release bench's signals from here.
module rsu_trial_tb;

  rsu_tb bench ();

  rsu_trial_check u_trial_check (
    .core_clk   (bench.core_clk),
    .core_rst_n (bench.core_rst_n),
    .test_mode  (bench.test_mode),
    .rec_valid  (bench.rec_valid),
    .rec_ready  (bench.rec_ready)
  );

endmodule
