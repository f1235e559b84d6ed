// Directed smoke testbench of the whole unit: records in, packets out, one core reset.
module rsu_top_tb;

  localparam int HALF   = 454;
  localparam int MAX_ID = 1 << 20;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         rec_valid;
  logic         rec_ready;
  logic [511:0] rec_data;
  logic         pkt_valid;
  logic         pkt_ready;
  logic [127:0] pkt_data;
  logic [15:0]  pkt_header;
  logic         pkt_last;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic [31:0]  ring_out_data;
  logic [7:0]   scan_out;

  always #(HALF) core_clk = ~core_clk;
  always #2500 ring_clk = ~ring_clk;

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
    .ring_in_valid  (1'b0),
    .ring_in_sof    (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // SCOREBOARD
  bit          sent [MAX_ID];
  bit          kind [MAX_ID];
  bit          seen [MAX_ID];
  int          next_id = 1;
  int          first_live_id = 1;
  int          errors;
  int          accepted;
  int          entries_out;
  int          packets;
  int          full_packets;
  int          now;
  bit          sending;
  int          ready_percent = 100;
  int          hit_percent = 20;
  int          busy_cycles;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR t=%0t %s", $time, message);
    end
  endtask

  function automatic logic [127:0] make_record(input int id, input bit hit);
    logic [127:0] lane;
    lane = '0;
    lane[127]    = 1'b1;
    lane[126]    = hit;
    lane[125:123] = 3'($urandom_range(7));
    lane[119:96] = 24'(id);
    for (int a = 0; a < 3; a++) begin
      lane[32*a +: 32] = {1'($urandom_range(1)), 8'($urandom_range(134, 110)), 23'($urandom)};
    end
    return lane;
  endfunction

  // RECORD INPUT
  always @(posedge core_clk) begin
    now <= now + 1;
    if (pkt_valid) begin
      busy_cycles++;
    end
    if (rec_valid && rec_ready) begin
      for (int l = 0; l < 4; l++) begin
        if (rec_data[128*l + 127]) begin
          accepted++;
        end
      end
    end
  end

  bit taken;

  always @(posedge core_clk) begin
    taken <= rec_valid && rec_ready;
  end

  always @(negedge core_clk) begin
    if (taken || !rec_valid || !core_rst_n) begin
      rec_valid = 1'b0;
      if (sending) begin
        rec_valid = 1'b1;
        for (int l = 0; l < 4; l++) begin
          bit hit;
          hit = $urandom_range(99) < hit_percent;
          rec_data[128*l +: 128] = make_record(next_id, hit);
          sent[next_id] = 1'b1;
          kind[next_id] = hit;
          next_id++;
        end
      end
    end
    pkt_ready = $urandom_range(99) < ready_percent;
  end

  // PACKET OUTPUT
  int          beat_index;
  logic [15:0] header_held;

  // a packet cut by a core reset ends without pkt_last and is dropped
  always @(posedge core_rst_n) begin
    beat_index = 0;
  end

  always @(posedge core_clk) begin
    if (!pkt_valid && (pkt_data != '0 || pkt_header != '0 || pkt_last)) begin
      fail("output not zero while pkt_valid is low");
    end
    if (pkt_valid && pkt_ready) begin
      int count;
      int id;
      count = int'(pkt_header[7:4]) + 1;
      if (beat_index == 0) begin
        header_held = pkt_header;
      end else if (pkt_header != header_held) begin
        fail("header changed within a packet");
      end
      if (pkt_header[2:0] != 3'b000 || pkt_header[3] != (count < 16)) begin
        fail($sformatf("header %h", pkt_header));
      end
      if (pkt_last != (beat_index == (count - 1) / 4)) begin
        fail($sformatf("pkt_last %0d at beat %0d of %0d entries", pkt_last, beat_index, count));
      end
      for (int e = 0; e < 4; e++) begin
        if (4 * beat_index + e < count) begin
          id = int'(pkt_data[32*e +: 24]);
          entries_out++;
          if (id < first_live_id || id >= MAX_ID || !sent[id]) begin
            fail($sformatf("entry %h not expected", pkt_data[32*e +: 32]));
          end else if (seen[id]) begin
            fail($sformatf("entry %0d seen twice", id));
          end else begin
            seen[id] = 1'b1;
            if (kind[id] != pkt_header[15]) begin
              fail($sformatf("entry %0d of the other type", id));
            end
          end
        end else if (pkt_data[32*e +: 32] != '0) begin
          fail("padding not zero");
        end
      end
      if (pkt_last) begin
        beat_index = 0;
        packets++;
        if (count == 16) begin
          full_packets++;
        end
      end else begin
        beat_index++;
      end
    end
  end

  // RESET CHECK
  // From the fourth edge after core_rst_n falls until release no handshake may
  // complete, and rec_ready must be high again within six edges of release.
  int  edges_since_fall;
  int  edges_since_release;
  bit  in_reset;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      edges_since_fall++;
      if (edges_since_fall >= 4 && ((rec_valid && rec_ready) || (pkt_valid && pkt_ready))) begin
        fail($sformatf("handshake %0d edges into reset", edges_since_fall));
      end
    end else if (in_reset) begin
      edges_since_release++;
      if (edges_since_release <= 3 && ((rec_valid && rec_ready) || (pkt_valid && pkt_ready))) begin
        fail("handshake before the units are released");
      end
      if (rec_ready) begin
        in_reset = 1'b0;
        $display("rec_ready high %0d edges after release", edges_since_release);
      end else if (edges_since_release >= 6) begin
        fail("rec_ready still low 6 edges after release");
        in_reset = 1'b0;
      end
    end
  end

  task automatic check_all_left(input string phase);
    for (int id = first_live_id; id < next_id; id++) begin
      if (!seen[id]) begin
        fail($sformatf("%s: entry %0d never left", phase, id));
        break;
      end
    end
  endtask

  // SEQUENCE
  int window_start;
  int window_accepted;

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rec_valid  = 1'b0;
    rec_data   = '0;
    pkt_ready  = 1'b1;
    sending    = 1'b0;
    repeat (30) @(posedge core_clk);
    #100;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    in_reset   = 1'b1;
    edges_since_release = 0;
    repeat (10) @(posedge core_clk);

    // sustained load, output always ready
    sending = 1'b1;
    repeat (2000) @(posedge core_clk);
    window_start    = now;
    window_accepted = accepted;
    busy_cycles     = 0;
    repeat (10000) @(posedge core_clk);
    $display("FIGURE records_per_kcycle %0d", (accepted - window_accepted) * 1000 / (now - window_start));
    $display("output busy %0d of %0d cycles, %0d packets (%0d full) so far", busy_cycles, now - window_start, packets, full_packets);

    // back-pressure on the output
    ready_percent = 40;
    repeat (3000) @(posedge core_clk);
    ready_percent = 100;
    sending = 1'b0;
    repeat (4500) @(posedge core_clk);
    check_all_left("first run");
    $display("first run: %0d records, %0d entries out, %0d packets (%0d full)", next_id - 1, entries_out, packets, full_packets);

    // core reset in mid-traffic, held for the minimum length
    sending = 1'b1;
    repeat (500) @(posedge core_clk);
    #300;
    core_rst_n = 1'b0;
    edges_since_fall = 0;
    repeat (6) @(posedge core_clk);
    #200;
    core_rst_n = 1'b1;
    in_reset = 1'b1;
    edges_since_release = 0;
    first_live_id = rec_valid ? int'(rec_data[119:96]) : next_id;
    repeat (2000) @(posedge core_clk);
    sending = 1'b0;
    repeat (4500) @(posedge core_clk);
    check_all_left("after reset");

    $display("top smoke test: %0d packets, %0d errors", packets, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
