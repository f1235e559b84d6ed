// Self-checking unit testbench of one bank with a random lane and drain model.
module rsu_bank_tb;

  localparam int DEPTH     = 4;
  localparam int MAX_ID    = 65536;
  localparam int HALF      = 500;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [3:0]   wr_valid;
  logic [15:0]  wr_bin;
  logic [3:0]   wr_type;
  logic [127:0] wr_entry;
  logic [3:0]   credit_return;
  logic         idle;
  logic         flush_mark;
  logic [6:0]   cfg_age_limit;
  logic [11:0]  cycle;
  logic         offer_valid;
  logic         offer_full;
  logic         claim;
  logic         claim_channel;
  logic         claim_buffer;
  logic [4:0]   claim_count;
  logic         claim_type;
  logic [3:0]   claim_bin;
  logic         read_valid;
  logic         read_channel;
  logic         read_buffer;
  logic [2:0]   read_word;
  logic [63:0]  read_data;

  always #(HALF) clk = ~clk;

  rsu_bank dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .wr_valid      (wr_valid),
    .wr_bin        (wr_bin),
    .wr_type       (wr_type),
    .wr_entry      (wr_entry),
    .credit_return (credit_return),
    .idle          (idle),
    .flush_mark    (flush_mark),
    .cfg_age_limit (cfg_age_limit),
    .cycle         (cycle),
    .offer_valid   (offer_valid),
    .offer_full    (offer_full),
    .claim         (claim),
    .claim_channel (claim_channel),
    .claim_buffer  (claim_buffer),
    .claim_count   (claim_count),
    .claim_type    (claim_type),
    .claim_bin     (claim_bin),
    .read_valid    (read_valid),
    .read_channel  (read_channel),
    .read_buffer   (read_buffer),
    .read_word     (read_word),
    .read_data     (read_data)
  );

  // SCOREBOARD STATE
  int          credits [4];
  bit          sent [MAX_ID];
  bit          seen [MAX_ID];
  int          last_id [4][16];
  int          next_id;
  int          errors;
  int          packets;
  int          full_packets;
  int          entries_out;
  int          sent_count;

  // stimulus knobs
  int          send_percent;
  int          claim_percent;
  int          bin_span;
  bit          split_types;
  bit          sending;

  // claimed packets, read in claim order
  int          header_count [$];
  int          header_bin [$];
  bit          header_type [$];
  int          header_edge [$];
  int          packet_words;
  logic [31:0] packet_entry [16];
  int          now;

  // CYCLE COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 12'd1;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR t=%0t %s", $time, message);
    end
  endtask

  // LANES
  task automatic drive_lanes();
    logic [3:0] bin;
    logic       kind;
    wr_valid = '0;
    for (int l = 0; l < 4; l++) begin
      if (sending && credits[l] > 0 && $urandom_range(99) < send_percent && next_id < MAX_ID) begin
        bin  = 4'($urandom_range(bin_span - 1));
        kind = split_types ? bin[3] : 1'($urandom_range(1));
        wr_valid[l]          = 1'b1;
        wr_bin[4*l +: 4]     = bin;
        wr_type[l]           = kind;
        wr_entry[32*l +: 32] = {bin, kind, 2'(l), 1'b0, 24'(next_id)};
        sent[next_id]        = 1'b1;
        next_id++;
        sent_count++;
        credits[l]--;
      end else begin
        wr_bin[4*l +: 4]     = 'x;
        wr_type[l]           = 1'bx;
        wr_entry[32*l +: 32] = 'x;
      end
    end
  endtask

  // PACKET CHECK
  task automatic check_packet();
    int id;
    int lane;
    int packet_count;
    int packet_bin;
    bit packet_type;
    packet_count = header_count.pop_front();
    packet_bin   = header_bin.pop_front();
    packet_type  = header_type.pop_front();
    void'(header_edge.pop_front());
    if (packet_count < 1 || packet_count > 16) begin
      fail($sformatf("packet of %0d entries", packet_count));
    end
    for (int s = 0; s < packet_count && s < 16; s++) begin
      id   = int'(packet_entry[s][23:0]);
      lane = int'(packet_entry[s][26:25]);
      if (packet_entry[s][31:28] != 4'(packet_bin) || packet_entry[s][27] != packet_type) begin
        fail($sformatf("entry %h in packet of bin %0d type %0d", packet_entry[s], packet_bin, packet_type));
      end
      if (id >= MAX_ID || !sent[id]) begin
        fail($sformatf("entry %h never sent", packet_entry[s]));
      end else if (seen[id]) begin
        fail($sformatf("entry %h seen twice", packet_entry[s]));
      end else begin
        seen[id] = 1'b1;
      end
      if (id <= last_id[lane][packet_bin]) begin
        fail($sformatf("entry %h out of lane order", packet_entry[s]));
      end
      last_id[lane][packet_bin] = id;
    end
    packets++;
    if (packet_count == 16) begin
      full_packets++;
    end
    entries_out += packet_count;
  endtask

  // MAIN LOOP
  // Inputs change after the falling edge, outputs are sampled just before the rising edge.
  bit claim_next;
  bit offer_was_full;
  bit claim_full;

  always @(negedge clk) begin
    if (rst_n) begin
      now++;

      // credits come back one cycle after the head is taken
      for (int l = 0; l < 4; l++) begin
        if (credit_return[l]) begin
          credits[l]++;
          if (credits[l] > DEPTH) begin
            fail($sformatf("lane %0d credits %0d", l, credits[l]));
          end
        end
      end

      // read data of the oldest claimed packet
      if (read_valid) begin
        if (header_count.size() == 0) begin
          fail("read data with no claim");
        end else begin
          if (int'(read_word) != packet_words) begin
            fail($sformatf("word %0d expected %0d", read_word, packet_words));
          end
          packet_entry[2*read_word]     = read_data[31:0];
          packet_entry[2*read_word + 1] = read_data[63:32];
          if (now - header_edge[0] != 2 + int'(read_word)) begin
            fail($sformatf("word %0d arrived %0d cycles after the claim", read_word, now - header_edge[0]));
          end
          packet_words++;
          if (packet_words == (header_count[0] + 1) / 2) begin
            check_packet();
            packet_words = 0;
          end
        end
      end

      // header of a claim taken at the last edge
      if (claim) begin
        header_count.push_back(int'(claim_count));
        header_bin.push_back(int'(claim_bin));
        header_type.push_back(claim_type);
        header_edge.push_back(now);
        if (claim_full && claim_count != 16) begin
          fail("full offer with fewer than 16 entries");
        end
      end

      // drain model: claim an offer one cycle after seeing it, never a stale one
      claim_full    = offer_was_full;
      claim         = claim_next;
      claim_channel = 1'($urandom_range(1));
      claim_buffer  = 1'($urandom_range(1));
      claim_next    = 1'b0;
      if (offer_valid && !claim && $urandom_range(99) < claim_percent) begin
        claim_next = 1'b1;
        offer_was_full = offer_full;
      end

      drive_lanes();
    end
  end

  // SEQUENCE
  task automatic run_phase(input int cycles, input int send, input int take, input int span, input bit split);
    send_percent  = send;
    claim_percent = take;
    bin_span      = span;
    split_types   = split;
    sending       = 1'b1;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    rst_n         = 1'b0;
    wr_valid      = '0;
    wr_bin        = '0;
    wr_type       = '0;
    wr_entry      = '0;
    flush_mark    = 1'b0;
    cfg_age_limit = 7'd2;
    claim         = 1'b0;
    claim_channel = 1'b0;
    claim_buffer  = 1'b0;
    claim_next    = 1'b0;
    offer_was_full = 1'b0;
    sending       = 1'b0;
    packet_words  = 0;
    next_id       = 1;
    errors        = 0;
    now           = 0;
    for (int l = 0; l < 4; l++) begin
      credits[l] = DEPTH;
      for (int b = 0; b < 16; b++) begin
        last_id[l][b] = 0;
      end
    end
    repeat (4) @(posedge clk);
    #(HALF / 2);
    rst_n = 1'b1;

    // split types, all bins, fast drain
    run_phase(3000, 60, 100, 16, 1'b1);
    // split types, few bins, slow drain: FIFOs fill and heads wait on full bins
    run_phase(2000, 90, 20, 4, 1'b1);
    // mixed types in one bin: closes
    run_phase(2000, 50, 80, 3, 1'b0);
    // one bin from every lane, ageing off
    cfg_age_limit = 7'd0;
    run_phase(1500, 100, 100, 1, 1'b1);
    // one-epoch age limit with a light load
    cfg_age_limit = 7'd1;
    run_phase(3000, 5, 100, 16, 1'b0);

    // drain everything with a flush mark
    sending = 1'b0;
    cfg_age_limit = 7'd0;
    claim_percent = 100;
    @(negedge clk);
    @(negedge clk);
    wait (idle);
    repeat (3) @(negedge clk);
    flush_mark = 1'b1;
    @(negedge clk);
    flush_mark = 1'b0;
    repeat (400) @(negedge clk);

    for (int id = 1; id < next_id; id++) begin
      if (!seen[id]) begin
        fail($sformatf("entry %0d never left", id));
      end
    end
    if (entries_out != sent_count) begin
      fail($sformatf("%0d entries sent, %0d left", sent_count, entries_out));
    end
    $display("bank unit test: %0d entries, %0d packets (%0d full), %0d errors", sent_count, packets, full_packets, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

  // AGE BOUND
  // With a limit of L epochs no partial bin may be offered before it has waited 16L cycles.
  int first_entry_cycle [16];
  int limit_changed;
  int limit_seen = -1;
  always @(posedge clk) begin
    if (rst_n) begin
      if (int'(cfg_age_limit) != limit_seen) begin
        limit_changed = now;
        limit_seen    = int'(cfg_age_limit);
      end
      for (int j = 0; j < 16; j++) begin
        if (dut.allocate_hit[j] && dut.count[j] == 0) begin
          first_entry_cycle[j] = now;
        end
        if (dut.age_set[j] && !dut.aged[j] && cfg_age_limit != 0 && first_entry_cycle[j] > limit_changed) begin
          if (now - first_entry_cycle[j] < 16 * int'(cfg_age_limit) || now - first_entry_cycle[j] > 16 * int'(cfg_age_limit) + 18) begin
            fail($sformatf("bin %0d aged after %0d cycles", j, now - first_entry_cycle[j]));
          end
        end
      end
    end
  end

endmodule
