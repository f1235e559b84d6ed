`timescale 1ns/1ps

module rsu_tb;
  import rsu_tb_pkg::*;

  // CLOCKS AND RESETS
  real        core_period_ns = 0.909;
  real        ring_period_ns = 5.0;
  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;

  // PORTS
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [511:0] rec_data = '0;
  logic         pkt_valid;
  logic         pkt_ready = 1'b0;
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

  // RUN SETTINGS
  string test_name = "workload";
  string inject = "none";
  int    seed = 1;
  longint watchdog_cycles = 200000;

  // Both clocks come from delays in whole picoseconds, so the core period is exact at 0.909 ns.
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) core_clk = 1'b1;
      #(core_period_ns - high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(ring_period_ns / 2.0) ring_clk = 1'b1;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
    end
  end

  // ERRORS
  int error_count = 0;
  longint core_cycle = 0;
  longint ring_cycle = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 25)
      $display("ERROR t=%0t cycle=%0d: %s", $time, core_cycle, message);
  endfunction

  function automatic bit injected(input string name);
    return inject == name;
  endfunction

  // RANDOM NUMBERS
  // An own generator keeps a seed reproducible in every simulator.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'($unsigned(limit)));
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // CONFIGURATION VERSIONS
  // Every configuration the core may hold gets a version. A record keeps the versions
  // in force around its acceptance, and the scoreboard accepts any of them.
  core_config_t config_table [256];
  int           config_count = 0;
  int           allowed_versions [$];
  core_config_t shadow;
  bit           transfer_unresolved = 0;
  bit           transfer_cut = 0;
  int           latest_version = 0;
  int           reset_version = 0;

  function automatic int new_version(input core_config_t c);
    config_table[config_count % 256] = c;
    config_count++;
    return config_count - 1;
  endfunction

  function automatic void allow_version(input int version);
    foreach (allowed_versions[i])
      if (allowed_versions[i] == version)
        return;
    allowed_versions.push_back(version);
    while (allowed_versions.size() > 4)
      void'(allowed_versions.pop_front());
  endfunction

  // SCOREBOARD
  typedef struct packed {
    logic [127:0]   lane_bits;
    logic [1:0]     lane;
    logic [31:0]    sequence_number;
    logic [31:0]    accept_cycle;
    logic [2:0]     version_count;
    logic [3:0][7:0] versions;
  } record_t;

  record_t     outstanding [int];
  longint      leave_cycle [int];
  longint      enter_cycle [int];
  bit          log_leaves = 0;
  int unsigned lane_sequence [4];
  longint      last_out_sequence [4][128];
  logic [23:0] next_ray_id = 24'd1;
  logic [23:0] chosen_ids [$];
  longint      last_accept_cycle = 0;
  int          accepted_in_window = 0;
  bit          window_open = 0;

  // Bench counts, compared with the snapshot counters
  longint count_records = 0;
  longint count_rays = 0;
  longint count_hits = 0;
  longint count_full = 0;
  longint count_partial = 0;
  longint count_entries = 0;
  longint count_stall = 0;
  longint count_ready_low = 0;
  bit     ready_seen_since_reset = 0;
  bit     flush_since_reset = 0;
  longint packets_seen = 0;

  // BIN WRITES
  // Every accepted record waits here for its SRAM write, which the SRAM models post in
  // fakeregfile_128x64_events, and is matched to it by ray ID.
  typedef struct packed {
    logic [31:0] accept_cycle;
    logic [7:0]  banks;              // one bit for each bank its configuration versions give
    logic [3:0]  bin;
    logic [1:0]  lane;
    logic        record_type;
    logic        timed;
    logic [2:0]  situation;
  } write_wait_t;

  localparam int WRITE_LIMIT = 11;

  write_wait_t write_waiting [int];
  logic [2:0]  written_bank [int];
  int          bank_waiting [8];
  longint      bank_last_accept [8];   // latest acceptance among the bank's written records
  int          bin_fill [8][16];
  logic        bin_type [8][16];
  longint      read_start [8][16];
  bit          bins_known = 1;
  longint      ready_low_cycle = 0;
  int unsigned sram_events_seen = 0;
  int          write_situation = 0;
  string       situation_names [7] = '{"traffic", "single record", "four banks in one beat",
                                       "record that fills its bin", "first record after a claim",
                                       "other bin during a read-out", "record at its bin's claim"};
  longint      slowest_write = -1;
  string       slowest_text = "";
  int          timed_writes = 0;
  int          directed_writes = 0;

  function automatic void clear_bin_writes();
    write_waiting.delete();
    written_bank.delete();
    for (int b = 0; b < 8; b++) begin
      bank_waiting[b] = 0;
      bank_last_accept[b] = -1;
      for (int j = 0; j < 16; j++)
        bin_fill[b][j] = 0;
    end
    bins_known = 1;
  endfunction

  function automatic int bank_of(input logic [7:0] banks);
    for (int b = 0; b < 8; b++)
      if (banks[b])
        return b;
    return -1;
  endfunction

  // A record is timed when its bank and bin are certain, no earlier record for its bank
  // still waits for a write, no other lane of its beat goes to that bank, and its bin can
  // take it without a claim first. Later records that overtake it, and a low rec_ready,
  // are judged at its write.
  function automatic void expect_writes(input logic [511:0] beat);
    write_wait_t w [4];
    bit           present [4];
    logic [127:0] lane;
    logic [31:0]  p;
    core_config_t c;
    logic [3:0]   bin_number;
    bit           split;
    int           bank;
    for (int l = 0; l < 4; l++) begin
      lane = beat[128*l +: 128];
      present[l] = lane[127] === 1'b1;
      if (!present[l])
        continue;
      w[l] = '0;
      w[l].accept_cycle = 32'(core_cycle);
      w[l].lane = 2'(l);
      w[l].record_type = lane[126];
      w[l].situation = 3'(write_situation);
      w[l].timed = bins_known;
      split = 1'b1;
      foreach (allowed_versions[i]) begin
        c = config_table[allowed_versions[i] % 256];
        p = record_hash(lane, c);
        bin_number = bin_of(p, lane[126], c.split_types);
        w[l].banks[p[31:29]] = 1'b1;
        if (i == 0) begin
          w[l].bin = bin_number;
          split = c.split_types;
        end else if (bin_number != w[l].bin || c.split_types != split) begin
          w[l].timed = 0;
        end
      end
      if ($countones(w[l].banks) != 1)
        w[l].timed = 0;
      if (w[l].timed) begin
        bank = bank_of(w[l].banks);
        if (bank_waiting[bank] != 0 || bin_fill[bank][w[l].bin] >= 16)
          w[l].timed = 0;

        // A bin filled before split_types was set can still hold the other type.
        if (bin_fill[bank][w[l].bin] != 0 && bin_type[bank][w[l].bin] != lane[126])
          w[l].timed = 0;
      end
    end

    // lanes of one beat for one bank meet at its arbiter
    for (int l = 0; l < 4; l++)
      for (int k = 0; k < 4; k++)
        if (present[l] && present[k] && k != l && (w[l].banks & w[k].banks) != 0)
          w[l].timed = 0;

    for (int l = 0; l < 4; l++) begin
      if (!present[l])
        continue;
      for (int b = 0; b < 8; b++)
        if (w[l].banks[b])
          bank_waiting[b]++;
      write_waiting[int'(beat[128*l + 96 +: 24])] = w[l];
    end
  endfunction

  function automatic void take_write(input logic [6:0] address, input logic [63:0] data,
                                     input logic [63:0] mask);
    write_wait_t w;
    bit          overtaken;
    logic        high;
    logic [31:0] entry;
    int          id;
    int          bank;
    int          slot;
    int          limit;
    longint      latency;
    high = mask[32];
    if (mask !== {{32{high}}, {32{~high}}}) begin
      fail($sformatf("SRAM write to word %0d with mask 0x%016h, not one half", address, mask));
      return;
    end
    entry = high ? data[63:32] : data[31:0];
    id = int'(entry[23:0]);
    if (injected("write_id") && core_cycle % 61 == 7)
      id = id ^ 24'h40_0000;
    if (!write_waiting.exists(id)) begin
      fail($sformatf("SRAM write of entry 0x%08h to word %0d, but ray id %0d waits for no write", entry, address, id));
      return;
    end
    w = write_waiting[id];
    write_waiting.delete(id);
    overtaken = 0;
    for (int b = 0; b < 8; b++) begin
      if (w.banks[b]) begin
        bank_waiting[b]--;
        if (bank_last_accept[b] > longint'(w.accept_cycle))
          overtaken = 1;
        else
          bank_last_accept[b] = longint'(w.accept_cycle);
      end
    end
    latency = core_cycle - longint'(w.accept_cycle);

    // slot order within the bin
    if ($countones(w.banks) != 1) begin
      bins_known = 0;
    end else begin
      bank = bank_of(w.banks);
      slot = int'({address[2:0], high});
      written_bank[id] = 3'(bank);
      if (bins_known) begin
        if (w.timed && address[6:3] != w.bin)
          fail($sformatf("ray id %0d written to bin %0d of bank %0d, expected bin %0d", id, address[6:3], bank, w.bin));
        else if (slot != bin_fill[bank][address[6:3]])
          fail($sformatf("ray id %0d written to slot %0d of bank %0d bin %0d, expected slot %0d", id, slot, bank,
                         address[6:3], bin_fill[bank][address[6:3]]));
      end
      if (slot == 0)
        bin_type[bank][address[6:3]] = w.record_type;
      bin_fill[bank][address[6:3]] = slot + 1;
    end

    // A low rec_ready after acceptance means the front end may have held the record.
    if (w.timed && !overtaken && ready_low_cycle < longint'(w.accept_cycle)) begin
      timed_writes++;
      if (w.situation != 0)
        directed_writes++;
      if (latency > slowest_write) begin
        slowest_write = latency;
        slowest_text = $sformatf("ray id %0d, bank %0d, lane %0d, %s, %s", id, bank_of(w.banks), w.lane,
                                 w.record_type ? "hit" : "ray", situation_names[w.situation]);
      end
      limit = injected("write_latency") ? 7 : WRITE_LIMIT;
      if (latency > limit)
        fail($sformatf("ray id %0d (bank %0d, lane %0d, %s) written %0d cycles after acceptance, limit %0d", id,
                       bank_of(w.banks), w.lane, situation_names[w.situation], latency, limit));
    end
  endfunction

  // A read of word 0 starts the read-out of a claimed bin, which is empty from then on.
  // Its bank is that of the entry in slot 0.
  function automatic void take_read(input logic [6:0] address, input logic [63:0] word);
    int id;
    if (address[2:0] != 3'd0)
      return;
    id = int'(word[23:0]);
    if ($isunknown(word[23:0]) || !written_bank.exists(id)) begin
      bins_known = 0;
      return;
    end
    bin_fill[written_bank[id]][address[6:3]] = 0;
    read_start[written_bank[id]][address[6:3]] = core_cycle;
  endfunction

  function automatic void clear_scoreboard();
    outstanding.delete();
    clear_bin_writes();
    for (int l = 0; l < 4; l++)
      for (int b = 0; b < 128; b++)
        last_out_sequence[l][b] = -1;
  endfunction

  function automatic void accept_beat(input logic [511:0] beat);
    record_t r;
    logic [127:0] lane;
    int id;
    for (int l = 0; l < 4; l++) begin
      lane = beat[128*l +: 128];
      if (lane[127] !== 1'b1)
        continue;
      id = int'(lane[119:96]);
      if (outstanding.exists(id))
        fail($sformatf("ray id %0d accepted twice by the bench", id));
      r.lane_bits = lane;
      r.lane = 2'(l);
      r.sequence_number = lane_sequence[l];
      lane_sequence[l]++;
      r.accept_cycle = 32'(core_cycle);
      r.version_count = 3'(allowed_versions.size());
      r.versions = '0;
      foreach (allowed_versions[i])
        r.versions[i] = 8'(allowed_versions[i] % 256);
      outstanding[id] = r;
      if (log_leaves)
        enter_cycle[id] = core_cycle;
      if (injected("lost") && id == 5)
        outstanding[24'hFFFFFE] = r;
      count_records++;
      if (lane[126])
        count_hits++;
      else
        count_rays++;
      if (window_open)
        accepted_in_window++;
    end
    expect_writes(beat);
    last_accept_cycle = core_cycle;
  endfunction

  function automatic void check_entry(input logic [31:0] entry, input logic [15:0] header);
    record_t r;
    int id;
    logic [31:0] p;
    logic [2:0] bank;
    logic [3:0] bin;
    logic [7:0] check;
    core_config_t c;
    bit hash_found;
    bit split_found;
    int slot;
    id = int'(entry[23:0]);
    if (injected("dup") && packets_seen == 2)
      id = id ^ 24'h80_0000;
    if (!outstanding.exists(id)) begin
      fail($sformatf("entry 0x%08h (ray id %0d) leaves but is not outstanding (lost, duplicated or corrupt), header 0x%04h",
                     entry, id, header));
      return;
    end
    r = outstanding[id];
    outstanding.delete(id);
    if (write_waiting.exists(id))
      fail($sformatf("ray id %0d leaves in a packet, but no SRAM write of it was seen", id));
    written_bank.delete(id);
    if (injected("type"))
      r.lane_bits[126] = ~r.lane_bits[126];
    if (header[15] !== r.lane_bits[126])
      fail($sformatf("ray id %0d of type %0d in a packet of type %0d", id, r.lane_bits[126], header[15]));
    hash_found = 0;
    split_found = 0;
    for (int i = 0; i < int'(r.version_count); i++) begin
      c = config_table[r.versions[i]];
      p = record_hash(r.lane_bits, c);
      if (injected("check"))
        p[17] = ~p[17];
      if (injected("bank"))
        p[29] = ~p[29];
      if (p[31:29] == header[14:12] && p[28:26] == header[10:8] && p[24:17] == entry[31:24]) begin
        for (int j = 0; j < int'(r.version_count); j++) begin
          c = config_table[r.versions[j]];
          if (bin_of(p, r.lane_bits[126], c.split_types) == header[11:8]) begin
            hash_found = 1;
            split_found = 1;
          end
        end
        if (!split_found)
          hash_found = 1;
      end
    end
    if (!hash_found || !split_found) begin
      c = config_table[r.versions[0]];
      p = record_hash(r.lane_bits, c);
      fail($sformatf("ray id %0d lane 0x%032h: header 0x%04h check 0x%02h, expected bank %0d bin %0d check 0x%02h (split_types %0d, %0d versions)",
                     id, r.lane_bits, header, entry[31:24], p[31:29],
                     bin_of(p, r.lane_bits[126], c.split_types), p[24:17], c.split_types, r.version_count));
      for (int i = 0; i < int'(r.version_count); i++) begin
        c = config_table[r.versions[i]];
        $display("  version %0d: split_types %0d exponents %0d %0d %0d, accepted at cycle %0d", r.versions[i],
                 c.split_types, $signed(c.exp_x), $signed(c.exp_y), $signed(c.exp_z), r.accept_cycle);
      end
    end
    slot = int'(header[14:8]);
    if (injected("order"))
      r.sequence_number = 0;
    if (longint'(r.sequence_number) <= last_out_sequence[r.lane][slot] && !injected("order_off"))
      fail($sformatf("ray id %0d of lane %0d leaves bank %0d bin %0d out of order", id, r.lane, header[14:12], header[11:8]));
    last_out_sequence[r.lane][slot] = longint'(r.sequence_number);
    if (log_leaves)
      leave_cycle[id] = core_cycle;
  endfunction

  // PACKET MONITOR STATE
  bit          in_packet = 0;
  logic [15:0] packet_header = '0;
  int          packet_beat = 0;
  int          packet_entries = 0;
  longint      packet_starts [$];
  int          packet_sizes [$];
  bit          previous_offer_waiting = 0;
  logic [127:0] previous_data = '0;
  logic [15:0] previous_header = '0;
  logic        previous_last = 1'b0;

  // Packet contents, logged while a directed case needs them
  bit          log_packets = 0;
  logic [15:0] logged_headers [$];
  int          logged_sizes [$];
  int          logged_ids [$];

  // CORE RESET TRACKING
  int  core_fall_count = 0;
  int  core_release_count = 0;
  bit  core_ready_seen = 0;
  bit  flush_may_follow_reset = 0;
  bit  checks_on = 0;

  function automatic void core_reset_acted();
    clear_scoreboard();
    in_packet = 0;
    count_records = 0;
    count_rays = 0;
    count_hits = 0;
    count_full = 0;
    count_partial = 0;
    count_entries = 0;
    count_stall = 0;
    count_ready_low = 0;
    ready_seen_since_reset = 0;
    flush_since_reset = 0;
    previous_offer_waiting = 0;
    allowed_versions.delete();
    allowed_versions.push_back(reset_version);
    if (transfer_unresolved) begin
      allow_version(latest_version);
      transfer_cut = 1;
      flush_may_follow_reset = 1;
    end
  endfunction

  // COUNT HISTORY
  // The bench counts after each core edge, kept while a snapshot may take them
  typedef struct packed {
    longint records;
    longint rays;
    longint hits;
    longint full;
    longint partial;
    longint entries;
    longint stall;
    longint ready_low;
    bit     flush;
  } counts_t;

  counts_t count_history [longint];
  bit      keep_history = 0;
  longint  clear_cycle = -1;
  longint  release_cycle = -1;

  function automatic void keep_counts();
    counts_t k;
    if (core_fall_count == 4)
      clear_cycle = core_cycle;
    if (core_release_count == 1)
      release_cycle = core_cycle;
    if (!keep_history)
      return;
    k.records = count_records;
    k.rays = count_rays;
    k.hits = count_hits;
    k.full = count_full;
    k.partial = count_partial;
    k.entries = count_entries;
    k.stall = count_stall;
    k.ready_low = count_ready_low;
    k.flush = flush_since_reset;
    count_history[core_cycle] = k;
  endfunction

  // RECORD DRIVER SETTINGS
  logic [511:0] beat_queue [$];
  logic [511:0] current_beat = '0;
  bit           current_valid = 0;
  bit           auto_traffic = 0;
  bit           withdraw = 0;
  int           valid_percent = 100;
  int           lane_percent = 100;
  int           hit_percent = 25;
  int           origin_mode = 0;
  int           ready_percent = 100;
  int           burst_bins [$];
  int           burst_percent = 0;
  core_config_t traffic_config;

  // Lanes that reach a chosen bank and bin, for the configuration of the last search.
  logic [127:0] bin_lane_table [128][4];

  function automatic logic [127:0] random_lane(input core_config_t c);
    logic [95:0] origin;
    logic [31:0] word;
    int pick;
    if (chance(hit_percent))
      return make_hit(16'(random32()));
    for (int a = 0; a < 3; a++) begin
      if (origin_mode == 0) begin
        word = cell_centre(random_below(256), a == 0 ? c.exp_x : a == 1 ? c.exp_y : c.exp_z);
      end else begin
        pick = random_below(8);
        case (pick)
          0: word = random32();
          1: word = {random32() % 2 == 0, 8'h00, 23'(random32())};
          2: word = {random32() % 2 == 0, 8'hFF, random_below(4) == 0 ? 23'd0 : 23'(random32())};
          3: word = {random32() % 2 == 0, 8'(random_below(20) + 118), 23'(random32())};
          default: word = cell_centre(random_below(256), a == 0 ? c.exp_x : a == 1 ? c.exp_y : c.exp_z);
        endcase
      end
      origin[32*a +: 32] = word;
    end
    return make_ray(origin, 3'(random32()));
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    logic [127:0] lane;
    int slot;
    beat = '0;
    for (int l = 0; l < 4; l++) begin
      if (!chance(lane_percent))
        continue;
      if (burst_bins.size() != 0 && chance(burst_percent)) begin
        slot = burst_bins[random_below(burst_bins.size())];
        lane = bin_lane_table[slot][random_below(4)];
      end else begin
        lane = random_lane(traffic_config);
      end
      lane[122:120] = 3'(random32());
      if (lane[126])
        lane[95:16] = 80'(random32()) << 16;
      beat[128*l +: 128] = lane;
    end
    return beat;
  endfunction

  function automatic logic [511:0] stamp_ids(input logic [511:0] beat);
    for (int l = 0; l < 4; l++) begin
      if (beat[128*l + 127] && chosen_ids.size() != 0) begin
        beat[128*l + 96 +: 24] = chosen_ids.pop_front();
      end else if (beat[128*l + 127]) begin
        beat[128*l + 96 +: 24] = next_ray_id;
        next_ray_id++;
      end
    end
    return beat;
  endfunction

  // CORE MONITOR AND DRIVER
  event core_tick;

  always @(posedge core_clk) begin
    logic accepted;
    logic taken;
    logic [127:0] seen_data;
    logic         seen_last;
    logic [15:0]  seen_header;
    int last_beat;
    core_cycle++;
    if (core_cycle > watchdog_cycles) begin
      $display("ERROR watchdog expired at cycle %0d in run %s", core_cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end

    // reset tracking
    if (core_rst_n !== 1'b1 && test_mode !== 1'b1) begin
      core_fall_count++;
      core_release_count = 0;
      if (core_fall_count == 4)
        core_reset_acted();
    end else if (core_fall_count != 0) begin
      core_fall_count = 0;
      core_release_count = 1;
      core_ready_seen = 0;
    end else if (core_release_count != 0 && core_release_count < 1000) begin
      core_release_count++;
    end

    seen_data = pkt_data;
    seen_last = pkt_last;
    seen_header = pkt_header;
    if (injected("idle_zero") && !pkt_valid && core_cycle % 97 == 5)
      seen_data[3] = ~seen_data[3];
    if (injected("stable") && previous_offer_waiting)
      seen_data[70] = ~seen_data[70];

    accepted = 0;
    taken = 0;
    if (checks_on) begin
      // unknown values
      if ($isunknown({rec_ready, pkt_valid}))
        fail("rec_ready or pkt_valid unknown after reset");

      // reset behaviour
      if (core_fall_count >= 4 || (injected("reset_window") && core_fall_count == 3)) begin
        if (rec_ready !== 1'b0)
          fail($sformatf("rec_ready high on edge %0d after core_rst_n fell", core_fall_count));
        if (pkt_valid !== 1'b0)
          fail($sformatf("pkt_valid high on edge %0d after core_rst_n fell", core_fall_count));
      end
      if (core_release_count >= 1 && core_release_count <= 7 && rec_ready === 1'b1)
        core_ready_seen = 1;
      if (core_release_count == (injected("release") ? 1 : 7) && !core_ready_seen && !flush_may_follow_reset)
        fail("rec_ready not high within 6 edges of the core reset release");

      // packet output, idle and held beats
      if (pkt_valid !== 1'b1) begin
        if (seen_data !== '0 || seen_header !== '0 || seen_last !== 1'b0)
          fail($sformatf("pkt_data/header/last not zero with pkt_valid low: 0x%032h 0x%04h %b",
                         seen_data, seen_header, seen_last));
      end
      if (previous_offer_waiting && core_fall_count == 0) begin
        if (pkt_valid !== 1'b1)
          fail("pkt_valid fell before the beat was taken");
        else if (seen_data !== previous_data || seen_header !== previous_header || seen_last !== previous_last)
          fail("packet beat changed before it was taken");
      end
      previous_offer_waiting = pkt_valid === 1'b1 && pkt_ready === 1'b0 && core_fall_count == 0;
      previous_data = seen_data;
      previous_header = seen_header;
      previous_last = seen_last;
      if (pkt_valid === 1'b1 && pkt_ready === 1'b0 && core_fall_count < 4)
        count_stall++;

      // record input
      if (rec_ready !== 1'b1)
        ready_low_cycle = core_cycle;
      accepted = rec_valid === 1'b1 && rec_ready === 1'b1 && core_fall_count < 4;
      if (accepted)
        accept_beat(rec_data);
      if (core_fall_count == 0) begin
        if (rec_ready === 1'b1)
          ready_seen_since_reset = 1;
        else if (ready_seen_since_reset)
          count_ready_low++;
      end

      // packet beats
      taken = pkt_valid === 1'b1 && pkt_ready === 1'b1 && core_fall_count < 4;
      if (taken) begin
        if (!in_packet) begin
          in_packet = 1;
          packet_header = seen_header;
          packet_beat = 0;
          packet_entries = int'(seen_header[7:4]) + 1;
          if (injected("count"))
            packet_entries = packet_entries == 16 ? 15 : packet_entries + 1;
          packet_starts.push_back(core_cycle);
          packet_sizes.push_back(packet_entries);
          packets_seen++;
          if (log_packets) begin
            logged_headers.push_back(seen_header);
            logged_sizes.push_back(packet_entries);
          end
          if (seen_header[2:0] != 3'b000)
            fail($sformatf("header 0x%04h has bits 2:0 set", seen_header));
          if (seen_header[3] != ((packet_entries < 16) ^ injected("partial")))
            fail($sformatf("header 0x%04h partial flag wrong for %0d entries", seen_header, packet_entries));
        end else if (seen_header !== packet_header) begin
          fail($sformatf("header changed within a packet: 0x%04h then 0x%04h", packet_header, seen_header));
        end
        for (int j = 0; j < 4; j++) begin
          if (packet_beat * 4 + j < packet_entries) begin
            check_entry(seen_data[32*j +: 32], packet_header);
            count_entries++;
            if (log_packets)
              logged_ids.push_back(int'(seen_data[32*j +: 24]));
          end else if ((seen_data[32*j +: 32] ^ (injected("slot") ? 32'h2 : 32'h0)) !== 32'd0) begin
            fail($sformatf("slot %0d past %0d entries not zero: 0x%08h", packet_beat * 4 + j,
                           packet_entries, seen_data[32*j +: 32]));
          end
        end
        last_beat = (packet_entries - 1) / 4;
        if (injected("last") && packet_beat == last_beat)
          seen_last = ~seen_last;
        if (seen_last !== (packet_beat == last_beat))
          fail($sformatf("pkt_last %b on beat %0d of a packet of %0d entries", seen_last, packet_beat, packet_entries));
        if (seen_last === 1'b1 || packet_beat >= last_beat) begin
          in_packet = 0;
          if (packet_entries == 16)
            count_full++;
          else
            count_partial++;
        end
        packet_beat++;
      end
    end

    // record driver
    if (accepted || (withdraw && current_valid && rec_ready !== 1'b1)) begin
      current_valid = 0;
    end
    if (!current_valid) begin
      if (beat_queue.size() != 0) begin
        current_beat = stamp_ids(beat_queue.pop_front());
        current_valid = 1;
      end else if (auto_traffic && chance(valid_percent)) begin
        current_beat = stamp_ids(random_beat());
        current_valid = 1;
      end
    end
    rec_valid <= current_valid;
    if (current_valid)
      rec_data <= current_beat;
    else
    begin
      // one draw a statement keeps the sequence equal in every simulator
      logic [31:0] top_word;
      logic [31:0] next_word;
      logic [31:0] low_word;
      logic [31:0] mask_word;
      top_word = random32();
      next_word = random32();
      low_word = random32();
      mask_word = random32();
      rec_data <= {top_word, next_word, 448'(low_word)} ^ {16{mask_word}};
    end

    // packet ready
    pkt_ready <= chance(ready_percent);

    keep_counts();
    -> core_tick;
  end

  // SRAM PORT MONITOR
  // Events are read half a cycle after the edge that posted them. Those of a core reset,
  // from the edge at which the bench discards its records, are dropped.
  always @(negedge core_clk) begin
    int slot;
    if (fakeregfile_128x64_events::count - sram_events_seen > fakeregfile_128x64_events::SLOTS) begin
      if (checks_on)
        fail("SRAM events were overwritten before the bench read them");
      sram_events_seen = fakeregfile_128x64_events::count;
    end
    while (sram_events_seen != fakeregfile_128x64_events::count) begin
      slot = int'(sram_events_seen % fakeregfile_128x64_events::SLOTS);
      if (checks_on && core_fall_count < 4) begin
        if (fakeregfile_128x64_events::is_write[slot])
          take_write(fakeregfile_128x64_events::address[slot], fakeregfile_128x64_events::data[slot],
                     fakeregfile_128x64_events::mask[slot]);
        else
          take_read(fakeregfile_128x64_events::address[slot], fakeregfile_128x64_events::data[slot]);
      end
      sram_events_seen++;
    end

    // Bins are known again once the block is empty.
    if (!bins_known && outstanding.size() == 0 && write_waiting.size() == 0)
      clear_bin_writes();
  end

  // RING MODEL
  typedef struct packed {
    logic        valid;
    logic        sof;
    logic [31:0] data;
  } ring_beat_t;

  typedef struct packed {
    logic        valid;
    logic        sof;
    logic [31:0] data;
    logic        dont_care;
    logic        data_unknown;
    logic        capture;
  } ring_expect_t;

  ring_beat_t   ring_tx [$];
  ring_expect_t ring_expect [$];
  logic [31:0]  ring_results [$];
  event         ring_tick;
  int           ring_fall_count = 0;
  int           ring_release_count = 100;
  bit           ring_checks_on = 0;
  bit           ring_header_pending = 0;
  logic [31:0]  ring_pending_header = '0;
  longint       ring_beats_checked = 0;

  function automatic void shadow_reset();
    shadow = reset_config();
  endfunction

  function automatic void model_write(input logic [7:0] address, input logic [31:0] data);
    core_config_t c;
    case (address)
      ADDR_CONTROL: shadow.split_types = data[0];
      ADDR_EXPONENT: begin
        shadow.exp_x = data[7:0];
        shadow.exp_y = data[15:8];
        shadow.exp_z = data[23:16];
      end
      ADDR_AGE_LIMIT: shadow.age_limit = data[6:0];
      ADDR_COMMAND: begin
        if (data[1])
          flush_since_reset = 1;
        if (data[0]) begin
          latest_version = new_version(shadow);
          allow_version(latest_version);
          transfer_unresolved = 1;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic bit model_read(input logic [7:0] address, output logic [31:0] value);
    value = '0;
    case (address)
      ADDR_ID: value = ID_VALUE;
      ADDR_CONTROL: value = {31'd0, shadow.split_types};
      ADDR_EXPONENT: value = {8'd0, shadow.exp_z, shadow.exp_y, shadow.exp_x};
      ADDR_AGE_LIMIT: value = {25'd0, shadow.age_limit};
      ADDR_COMMAND: value = '0;
      ADDR_STATUS: return 0;
      default: begin
        if (address >= ADDR_RECORDS && address <= ADDR_STALL_CYCLES)
          return 0;
      end
    endcase
    return 1;
  endfunction

  always @(posedge ring_clk) begin
    ring_beat_t   in_beat;
    ring_expect_t expect_beat;
    ring_expect_t due;
    logic [31:0]  seen;
    logic [31:0]  value;
    bit           ignored;
    bit           known;
    ring_cycle++;

    // reset tracking
    if (ring_rst_n !== 1'b1 && test_mode !== 1'b1) begin
      ring_fall_count++;
      ring_release_count = 0;
      if (ring_fall_count == 3) begin
        shadow_reset();
        ring_header_pending = 0;
      end
    end else if (ring_fall_count != 0) begin
      ring_fall_count = 0;
      ring_release_count = 1;
    end else if (ring_release_count < 100) begin
      ring_release_count++;
    end

    in_beat.valid = ring_in_valid;
    in_beat.sof = ring_in_sof;
    in_beat.data = ring_in_data;
    ignored = ring_fall_count >= 3 || (ring_fall_count == 0 && ring_release_count < 4);

    if (ring_checks_on) begin
      // expected output of this input beat
      expect_beat = '0;
      expect_beat.dont_care = ignored || ring_fall_count != 0;
      if (!ignored && in_beat.valid) begin
        expect_beat.valid = 1'b1;
        expect_beat.sof = in_beat.sof;
        expect_beat.data = in_beat.data;
        if (in_beat.sof) begin
          expect_beat.data[23:16] = in_beat.data[23:16] - 8'd1;
        end else if (ring_header_pending) begin
          if (ring_pending_header[31:30] == OP_WRITE) begin
            model_write(ring_pending_header[7:0], in_beat.data);
          end else begin
            known = model_read(ring_pending_header[7:0], value);
            expect_beat.data = value;
            expect_beat.data_unknown = !known;
            expect_beat.capture = 1'b1;
          end
        end
      end
      ring_header_pending = !ignored && in_beat.valid && in_beat.sof && in_beat.data[23:16] == 8'd0 &&
                            (in_beat.data[31:30] == OP_WRITE || in_beat.data[31:30] == OP_READ);
      ring_pending_header = in_beat.data;
      ring_expect.push_back(expect_beat);

      // compare the output with the beat sampled two edges ago
      if (ring_expect.size() > 2) begin
        due = ring_expect.pop_front();
        seen = ring_out_data;
        if (injected("ring") && due.valid && due.sof)
          seen[16] = ~seen[16];
        if (ring_fall_count >= 5 && ring_out_valid !== 1'b0)
          fail("ring_out_valid high in ring reset");
        if (!due.dont_care && ring_release_count >= 6) begin
          if (ring_out_valid !== due.valid || (due.valid && ring_out_sof !== due.sof) ||
              (due.valid && !due.data_unknown && seen !== due.data))
            fail($sformatf("ring output %b %b 0x%08h, expected %b %b 0x%08h", ring_out_valid, ring_out_sof,
                           seen, due.valid, due.sof, due.data));
          if (ring_out_valid !== 1'b1 && (ring_out_sof !== 1'b0 || ring_out_data !== 32'd0))
            fail("ring_out_sof or ring_out_data not zero with ring_out_valid low");
          ring_beats_checked++;
          if (due.capture)
            ring_results.push_back(seen);
        end
      end
    end

    // ring driver
    if (ring_tx.size() != 0) begin
      in_beat = ring_tx.pop_front();
      ring_in_valid <= in_beat.valid;
      ring_in_sof <= in_beat.sof;
      ring_in_data <= in_beat.data;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_sof <= 1'b0;
      ring_in_data <= '0;
    end

    -> ring_tick;
  end

  // RING ACCESS
  task automatic ring_push(input logic valid, input logic sof, input logic [31:0] data);
    ring_beat_t b;
    b.valid = valid;
    b.sof = sof;
    b.data = data;
    ring_tx.push_back(b);
  endtask

  function automatic logic [31:0] ring_header(input logic [1:0] op, input logic [7:0] hop,
                                               input logic [7:0] address);
    logic [31:0] upper_fill;
    logic [31:0] middle_fill;
    upper_fill = random32();
    middle_fill = random32();
    return {op, 6'(upper_fill), hop, 8'(middle_fill), address};
  endfunction

  task automatic ring_wait_sent();
    int guard;
    guard = 0;
    while (ring_tx.size() != 0 && guard < 10000) begin
      @(ring_tick);
      guard++;
    end
    repeat (3) @(ring_tick);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    ring_push(1'b1, 1'b1, ring_header(OP_WRITE, 8'd0, address));
    ring_push(1'b1, 1'b0, data);
    ring_wait_sent();
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    ring_results.delete();
    ring_push(1'b1, 1'b1, ring_header(OP_READ, 8'd0, address));
    ring_push(1'b1, 1'b0, random32());
    ring_wait_sent();
    if (ring_results.size() == 0) begin
      fail($sformatf("no read data for address 0x%02h", address));
      data = 'x;
    end else begin
      data = ring_results.pop_front();
    end
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  // The STATUS read goes in the first frame that a released ring executes, so a busy flag
  // that only clears once a handshake has run is still seen. Fixed fill bits keep the random
  // sequence of the run unchanged.
  task automatic status_after_ring_release(input string what);
    logic [31:0] status;
    int guard;
    guard = 0;
    while ((ring_fall_count != 0 || ring_release_count < 2) && guard < 1000) begin
      @(ring_tick);
      guard++;
    end
    ring_results.delete();
    ring_push(1'b1, 1'b1, {OP_READ, 6'h15, 8'd0, 8'hA3, ADDR_STATUS});
    ring_push(1'b1, 1'b0, 32'h5A5A_0F0F);
    ring_wait_sent();
    if (ring_results.size() == 0) begin
      fail($sformatf("%s: no read data for STATUS", what));
    end else begin
      status = ring_results.pop_front();
      if (injected("ring_status"))
        status[0] = ~status[0];
      if (status !== 32'd0)
        fail($sformatf("%s: STATUS reads 0x%08h in the first frame after the ring reset, expected 0", what, status));
    end
  endtask

  // CONFIGURATION AND COMMANDS
  task automatic wait_transfer_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
      if (status[31:5] !== '0)
        fail($sformatf("STATUS reads 0x%08h, unlisted bits set", status));
      if (injected("busy"))
        status[0] = 1'b1;
    end while (status[1:0] !== 2'b00 && polls < 40);
    if (status[1:0] !== 2'b00)
      fail("transfer still busy after 40 STATUS reads");
    if (transfer_unresolved && !transfer_cut) begin
      allowed_versions.delete();
      allowed_versions.push_back(latest_version);
    end
    transfer_unresolved = 0;
    transfer_cut = 0;
  endtask

  task automatic write_shadows(input core_config_t c);
    reg_write(ADDR_CONTROL, {31'd0, c.split_types});
    reg_write(ADDR_EXPONENT, {8'd0, c.exp_z, c.exp_y, c.exp_x});
    reg_write(ADDR_AGE_LIMIT, {25'd0, c.age_limit});
  endtask

  task automatic apply_config(input core_config_t c);
    write_shadows(c);
    reg_write(ADDR_COMMAND, COMMAND_APPLY);
    wait_transfer_idle();
    traffic_config = c;
  endtask

  task automatic issue_flush();
    reg_write(ADDR_COMMAND, COMMAND_FLUSH);
  endtask

  function automatic core_config_t make_config(input bit split, input int ex, input int ey, input int ez,
                                               input int age);
    core_config_t c;
    c.split_types = split;
    c.exp_x = 8'(ex);
    c.exp_y = 8'(ey);
    c.exp_z = 8'(ez);
    c.age_limit = 7'(age);
    return c;
  endfunction

  // CORE SIDE TASKS
  task automatic wait_cycles(input int n);
    repeat (n) @(core_tick);
  endtask

  task automatic stop_traffic();
    auto_traffic = 0;
    withdraw = 1;
    beat_queue.delete();
    wait_cycles(2);
    withdraw = 0;
  endtask

  task automatic wait_input_idle(input int bound);
    int guard;
    guard = 0;
    while ((beat_queue.size() != 0 || current_valid) && guard < bound) begin
      @(core_tick);
      guard++;
    end
    if (guard >= bound)
      fail($sformatf("record input not idle after %0d cycles", bound));
  endtask

  task automatic send_beat(input logic [511:0] beat);
    beat_queue.push_back(beat);
    wait_input_idle(5000);
  endtask

  task automatic wait_empty(input int bound, input string what);
    int guard;
    guard = 0;
    while ((outstanding.size() != 0 || in_packet) && guard < bound) begin
      @(core_tick);
      guard++;
    end
    if (outstanding.size() != 0 || in_packet)
      fail($sformatf("%s: %0d records still inside after %0d cycles", what, outstanding.size(), bound));
  endtask

  task automatic drain_all(input int bound);
    stop_traffic();
    wait_cycles(4);
    issue_flush();
    wait_empty(bound, "drain");
  endtask

  task automatic core_reset(input int cycles);
    @(core_tick);
    core_rst_n <= 1'b0;
    wait_cycles(cycles);
    core_rst_n <= 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(ring_tick);
    ring_rst_n <= 1'b0;
    repeat (cycles) @(ring_tick);
    ring_rst_n <= 1'b1;
  endtask

  function automatic logic [511:0] one_lane_beat(input int lane_number, input logic [127:0] lane);
    logic [511:0] beat;
    beat = '0;
    beat[128*lane_number +: 128] = lane;
    return beat;
  endfunction

  function automatic int last_id();
    return int'(next_ray_id) - 1;
  endfunction

  // Cycle of the first beat of the packet that carried a record, or -1.
  function automatic longint left_at(input int id);
    if (leave_cycle.exists(id))
      return leave_cycle[id];
    return -1;
  endfunction

  task automatic wait_left(input int id, input int bound);
    int guard;
    guard = 0;
    while (!leave_cycle.exists(id) && guard < bound) begin
      @(core_tick);
      guard++;
    end
  endtask

  // TESTS
  function automatic logic [127:0] find_lane(input bit record_type, input int slot, input core_config_t c);
    logic [127:0] lane;
    logic [31:0] p;
    for (int k = 0; k < 400000; k++) begin
      if (record_type)
        lane = make_hit(16'(random32()));
      else
        begin
          int cell_z;
          int cell_y;
          int cell_x;
          logic [31:0] signs;
          cell_z = random_below(256);
          cell_y = random_below(256);
          cell_x = random_below(256);
          signs = random32();
          lane = make_ray({cell_centre(cell_z, c.exp_z), cell_centre(cell_y, c.exp_y),
                           cell_centre(cell_x, c.exp_x)}, 3'(signs));
        end
      p = record_hash(lane, c);
      if (int'({p[31:29], bin_of(p, record_type, c.split_types)}) == slot)
        return lane;
    end
    fail($sformatf("bench found no lane of type %0d for bank %0d bin %0d", record_type, slot / 16, slot % 16));
    return '0;
  endfunction

  // Slot of a bank and bin that takes the given type under the configuration.
  function automatic int random_slot(input bit record_type, input core_config_t c);
    int slot;
    slot = random_below(128);
    if (c.split_types)
      slot[3] = record_type;
    return slot;
  endfunction

  task automatic build_bin_table(input core_config_t c);
    for (int s = 0; s < 128; s++)
      for (int k = 0; k < 4; k++)
        bin_lane_table[s][k] = find_lane(c.split_types ? s[3] : k[0], s, c);
  endtask

  // FP32 of k * 2^s for k > 0, when it is a normal number
  function automatic bit fp32_of(input int k, input int s, output logic [31:0] f);
    int top;
    int biased;
    top = 0;
    for (int i = 0; i < 31; i++)
      if (k >= (1 << i))
        top = i;
    biased = top + s + 127;
    f = '0;
    if (biased < 1 || biased > 254 || top > 23)
      return 0;
    f[30:23] = 8'(biased);
    f[22:0] = 23'(longint'(k) << (23 - top));
    return 1;
  endfunction

  // SNAPSHOT CHECK
  task automatic snapshot_check();
    logic [31:0] status;
    logic [31:0] value;
    int polls;
    reg_write(ADDR_COMMAND, COMMAND_SNAPSHOT);
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while ((status[4] !== 1'b1 || status[3:2] !== 2'b00) && polls < 40);
    if (status[4] !== 1'b1)
      fail($sformatf("snapshot not done after 40 STATUS reads, STATUS 0x%08h", status));
    if (injected("snapshot"))
      count_records++;
    reg_expect(ADDR_RECORDS, 32'(count_records));
    reg_expect(ADDR_RAYS, 32'(count_rays));
    reg_expect(ADDR_HITS, 32'(count_hits));
    reg_expect(ADDR_FULL_PACKETS, 32'(count_full));
    reg_expect(ADDR_PARTIAL_PACKETS, 32'(count_partial));
    reg_expect(ADDR_ENTRIES_OUT, 32'(count_entries));
    reg_expect(ADDR_STALL_CYCLES, 32'(count_stall));
    reg_read(ADDR_HOLD_CYCLES, value);
    if (flush_since_reset ? longint'(value) > count_ready_low : longint'(value) != count_ready_low)
      fail($sformatf("HOLD_CYCLES %0d, bench saw %0d cycles with rec_ready low%s", value, count_ready_low,
                     flush_since_reset ? " (flush since reset, at most)" : ""));
    $display("snapshot: records %0d rays %0d hits %0d full %0d partial %0d entries %0d hold %0d stall %0d",
             count_records, count_rays, count_hits, count_full, count_partial, count_entries, value, count_stall);
  endtask

  // REFERENCE SELF CHECK
  task automatic check_vector_files();
    int file;
    int exponent;
    int cell_number;
    int fields;
    int lines;
    int record_type;
    int bank;
    int bin_set;
    int bin_clear;
    int check;
    logic [31:0] word;
    logic [31:0] key;
    logic [31:0] p;
    logic [31:0] got;
    string line;
    string name;
    name = injected("vectors") ? "tests/cases/key_vectors_bad.txt" : "tests/cases/key_vectors.txt";
    file = $fopen(name, "r");
    if (file == 0) begin
      $display("note: %s not found, key vectors not compared", name);
    end else begin
      lines = 0;
      while (!$feof(file)) begin
        line = "";
        void'($fgets(line, file));
        if (line.len() < 3 || line.substr(0, 0) == "#")
          continue;
        fields = $sscanf(line, "%d %h %d", exponent, word, cell_number);
        if (fields != 3)
          continue;
        lines++;
        if (cell_index(word, 8'(exponent)) != cell_number)
          fail($sformatf("%s: E %0d value 0x%08h gives cell %0d, file says %0d", name, exponent, word,
                         cell_index(word, 8'(exponent)), cell_number));
      end
      $fclose(file);
      $display("compared %0d key vectors", lines);
    end
    file = $fopen("tests/cases/hash_vectors.txt", "r");
    if (file == 0) begin
      $display("note: hash vectors not found");
    end else begin
      lines = 0;
      while (!$feof(file)) begin
        line = "";
        void'($fgets(line, file));
        if (line.len() < 3 || line.substr(0, 0) == "#")
          continue;
        fields = $sscanf(line, "%d %h %h %d %d %d %h", record_type, key, p, bank, bin_set, bin_clear, check);
        if (fields != 7)
          continue;
        lines++;
        got = hash_value(record_type[0], key[26:0]);
        if (got != p || int'(got[31:29]) != bank || int'(bin_of(got, record_type[0], 1'b1)) != bin_set ||
            int'(bin_of(got, record_type[0], 1'b0)) != bin_clear || int'(got[24:17]) != check)
          fail($sformatf("hash vector type %0d key 0x%07h: bench 0x%08h, file 0x%08h", record_type, key, got, p));
      end
      $fclose(file);
      $display("compared %0d hash vectors", lines);
    end
  endtask

  task automatic check_reference();
    logic [31:0] csd;
    if (cell_index(32'h8000_0000, 8'd4) != 128 || cell_index(32'hBE00_0000, 8'd4) != 127 ||
        cell_index(32'hC180_0000, 8'd4) != 0 || cell_index(32'h417F_D70A, 8'd4) != 255 ||
        cell_index(32'h4180_0000, 8'd4) != 255)
      fail("bench cell index disagrees with the worked values for E = 4");
    csd = 32'h8000_0000 + 32'h2000_0000 - 32'h0200_0000 + 32'h0040_0000 - 32'h0008_0000 - 32'h0000_8000 -
          32'h0000_0800 + 32'h0000_0200 - 32'h0000_0040 - 32'h0000_0010 + 32'h1;
    if (csd != HASH_CONSTANT)
      fail("hash constant disagrees with its signed-digit form");
    check_vector_files();
  endtask

  // A lone record in an empty bin must leave between AGE_LIMIT - 1 and AGE_LIMIT + 1 epochs
  // after its acceptance, plus the pipeline and drain latency.
  task automatic age_bound_case();
    int slot;
    int id;
    int limit;
    longint accepted_at;
    longint elapsed;
    limit = injected("age_bound") ? 32 : int'(traffic_config.age_limit);
    slot = random_slot(0, traffic_config);
    log_leaves = 1;
    send_beat(one_lane_beat(random_below(4), find_lane(0, slot, traffic_config)));
    id = last_id();
    accepted_at = last_accept_cycle;
    wait_left(id, (limit + 2) * 16 + 2200);
    elapsed = left_at(id) < 0 ? -1 : left_at(id) - accepted_at;
    $display("age limit %0d: a lone record left %0d cycles after acceptance", limit, elapsed);
    if (elapsed < 0 || elapsed < (limit - 1) * 16 || elapsed > (limit + 1) * 16 + 40)
      fail($sformatf("age limit %0d: lone record left after %0d cycles, expected %0d to %0d", limit, elapsed,
                     (limit - 1) * 16, (limit + 1) * 16 + 40));
  endtask

  // WORKLOAD
  task automatic fill_latency_case();
    int slot;
    int id;
    longint accepted_at;
    longint latency;
    core_config_t c;
    c = traffic_config;
    slot = random_slot(0, c);
    log_leaves = 1;
    for (int i = 0; i < 15; i++)
      beat_queue.push_back(one_lane_beat(i % 4, find_lane(0, slot, c)));
    wait_input_idle(200);
    wait_cycles(40);
    begin
      int lane_pick;
      logic [127:0] lane_value;
      lane_pick = random_below(4);
      lane_value = find_lane(0, slot, c);
      send_beat(one_lane_beat(lane_pick, lane_value));
    end
    id = last_id();
    accepted_at = last_accept_cycle;
    wait_left(id, 300);
    latency = left_at(id) - accepted_at;
    if (left_at(id) < 0)
      fail("full bin never left");
    else if (packet_sizes[packet_sizes.size() - 1] != 16)
      fail($sformatf("filled bin left as a packet of %0d entries", packet_sizes[packet_sizes.size() - 1]));
    $display("FIGURE fill_to_first_beat_cycles %0d", latency);
    if (latency > (injected("latency") ? 5 : 23))
      fail($sformatf("first beat %0d cycles after the record that filled the bin, limit 23", latency));
    wait_empty(200, "fill latency");
  endtask

  // ACCEPTANCE TO BIN WRITE
  task automatic wait_written(input int id, input int bound);
    int guard;
    guard = 0;
    while (write_waiting.exists(id) && guard < bound) begin
      @(core_tick);
      guard++;
    end
    if (write_waiting.exists(id))
      fail($sformatf("ray id %0d not written to its bin %0d cycles after it was sent", id, bound));
  endtask

  task automatic wait_all_written(input int bound);
    int guard;
    guard = 0;
    while (write_waiting.size() != 0 && guard < bound) begin
      @(core_tick);
      guard++;
    end
    if (write_waiting.size() != 0)
      fail($sformatf("%0d records not written to their bins after %0d cycles", write_waiting.size(), bound));
  endtask

  function automatic int slot_in_bank(input int bank, input bit record_type, input core_config_t c);
    int slot;
    slot = 16 * bank + random_below(16);
    if (c.split_types)
      slot[3] = record_type;
    return slot;
  endfunction

  task automatic write_latency_case();
    core_config_t c;
    core_config_t aged;
    logic [511:0] beat;
    logic [127:0] lane;
    int slot;
    int bank;
    int record_type;
    int directed_before;
    int expected;
    longint first_accept;
    longint calibration;
    longint target;
    c = traffic_config;
    directed_before = directed_writes;
    expected = 0;

    // one record at a time, every bank, lane and type
    write_situation = 1;
    for (int t = 0; t < 2; t++)
      for (int b = 0; b < 8; b++)
        for (int l = 0; l < 4; l++) begin
          send_beat(one_lane_beat(l, find_lane(t, slot_in_bank(b, t, c), c)));
          expected++;
          wait_written(last_id(), 40);
        end

    // four banks in one beat
    write_situation = 2;
    for (int i = 0; i < 8; i++) begin
      beat = '0;
      for (int l = 0; l < 4; l++) begin
        record_type = random_below(2);
        beat[128*l +: 128] = find_lane(record_type[0], slot_in_bank((i + 2 * l) % 8, record_type[0], c), c);
      end
      send_beat(beat);
      expected += 4;
      wait_all_written(40);
    end
    write_situation = 0;
    drain_all(2000);

    // the 16th record of a bin, then a record for the same bin after its claim or for
    // another bin of the bank during the read-out
    for (int b = 0; b < 8; b++) begin
      record_type = b % 2;
      slot = slot_in_bank(b, record_type[0], c);
      for (int i = 0; i < 15; i++)
        beat_queue.push_back(one_lane_beat(random_below(4), find_lane(record_type[0], slot, c)));
      wait_input_idle(200);
      wait_all_written(100);
      write_situation = 3;
      send_beat(one_lane_beat(b % 4, find_lane(record_type[0], slot, c)));
      expected++;

      // With the drain idle the claim lands 10 edges after the 16th record's acceptance
      // and word 0 is read one edge later. Each record is accepted on the first edge at
      // which it still counts.
      if (b < 4) begin
        write_situation = 4;
        target = last_accept_cycle + 12;
        lane = find_lane(record_type[0], slot, c);
      end else begin
        write_situation = 5;
        target = last_accept_cycle + 9;
        lane = find_lane(record_type[0], slot ^ 1, c);
      end
      while (core_cycle < target - 2)
        @(core_tick);
      send_beat(one_lane_beat(random_below(4), lane));
      expected++;
      wait_written(last_id(), 40);
      write_situation = 0;
    end
    drain_all(2000);

    // A second record for a one-entry bin at an age limit of 1, at offsets around the
    // claim. Reaching its FIFO head in the cycle before the claim, it is allocated one
    // cycle later.
    aged = c;
    aged.age_limit = 1;
    apply_config(aged);
    slot = random_slot(0, aged);
    bank = slot / 16;
    lane = find_lane(0, slot, aged);
    align_epoch(3);
    wait_cycles(32);
    write_situation = 1;
    send_beat(one_lane_beat(0, lane));
    expected++;
    write_situation = 0;
    first_accept = last_accept_cycle;
    read_start[bank][slot % 16] = -1;
    while (read_start[bank][slot % 16] < 0 && core_cycle < first_accept + 200)
      @(core_tick);
    calibration = read_start[bank][slot % 16] - first_accept;
    wait_empty(300, "calibration of the claim");
    for (int offset = -3; offset <= 3; offset++) begin
      align_epoch(3);
      wait_cycles(32);
      write_situation = 1;
      send_beat(one_lane_beat(0, lane));
      expected++;
      first_accept = last_accept_cycle;

      // The claim lands one edge before the read of word 0, and a beat queued now is
      // accepted two edges later.
      target = first_accept + calibration - 1 - 7 + offset;
      while (core_cycle < target - 2)
        @(core_tick);
      write_situation = 6;
      send_beat(one_lane_beat(random_below(4), lane));
      expected++;
      write_situation = 0;
      wait_written(last_id(), 40);
      wait_empty(400, "second record at a claim");
    end
    apply_config(c);
    $display("%0d of %0d directed records timed to their bin write, slowest so far %0d cycles",
             directed_writes - directed_before, expected, slowest_write);
    if (directed_writes - directed_before != expected)
      fail($sformatf("%0d of %0d directed records were timed to their bin write",
                     directed_writes - directed_before, expected));
  endtask

  task automatic test_workload();
    int window;
    longint start_ns;
    longint rate;
    window = 20000;
    void'($value$plusargs("window=%d", window));
    ready_percent = 100;
    traffic_config = reset_config();
    fill_latency_case();
    log_leaves = 0;
    leave_cycle.delete();

    valid_percent = 100;
    lane_percent = 100;
    hit_percent = 25;
    origin_mode = 0;
    auto_traffic = 1;
    wait_cycles(1000);
    accepted_in_window = 0;
    window_open = 1;
    start_ns = longint'($time);
    wait_cycles(window);
    window_open = 0;
    rate = longint'(accepted_in_window) * 1000 / window;
    $display("FIGURE records_per_kcycle %0d", rate);
    $display("FIGURE workload_start_ns %0d", start_ns);
    $display("FIGURE workload_end_ns %0d", longint'($time));
    if (injected("rate"))
      rate = rate * 9 / 10;
    if (rate < 3500)
      fail($sformatf("workload rate %0d records per 1000 cycles, below 3500", rate));
    drain_all(4000);
    write_latency_case();
    snapshot_check();
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    core_config_t c;
    c = make_config(random_below(2), 4 + random_below(6), 4 + random_below(6), 4 + random_below(6),
                    1 + random_below(6));
    apply_config(c);
    valid_percent = 60;
    lane_percent = 60;
    hit_percent = 40;
    origin_mode = 1;
    ready_percent = 50;
    auto_traffic = 1;
    wait_cycles(2500);
    ready_percent = 15;
    wait_cycles(1500);
    ready_percent = 90;
    valid_percent = 100;
    lane_percent = 100;
    wait_cycles(1500);
    ready_percent = 50;
    drain_all(8000);
    snapshot_check();
  endtask

  // FP SPECIAL VALUES
  task automatic send_lanes(ref logic [127:0] lanes [$]);
    logic [511:0] beat;
    while (lanes.size() != 0) begin
      beat = '0;
      for (int l = 0; l < 4 && lanes.size() != 0; l++)
        beat[128*l +: 128] = lanes.pop_front();
      beat_queue.push_back(beat);
    end
    wait_input_idle(20000);
  endtask

  task automatic test_fp_special();
    int exponent_sets [4][3] = '{'{4, 4, 4}, '{-3, 127, -128}, '{0, 8, 20}, '{-20, -1, 1}};
    logic [31:0] specials [$];
    logic [31:0] f;
    logic [127:0] lanes [$];
    logic [95:0] origin;
    core_config_t c;
    int e;
    check_reference();
    ready_percent = 100;
    for (int set = 0; set < 4; set++) begin
      c = make_config(set % 2, exponent_sets[set][0], exponent_sets[set][1], exponent_sets[set][2], 2);
      apply_config(c);
      for (int axis = 0; axis < 3; axis++) begin
        e = exponent_sets[set][axis];
        specials.delete();
        specials = '{32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h8000_0001, 32'h007F_FFFF, 32'h807F_FFFF,
                     32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 32'hFFC0_0000, 32'h7F80_0001, 32'hFFFF_FFFF,
                     32'h0080_0000, 32'h8080_0000, 32'h3F80_0000, 32'hBF80_0000, 32'h7F7F_FFFF, 32'hFF7F_FFFF,
                     32'h3400_0000, 32'hB400_0000};
        // +/-2^E and their neighbours
        if (fp32_of(1, e, f)) begin
          specials.push_back(f);
          specials.push_back(f | 32'h8000_0000);
          specials.push_back(f - 1);
          specials.push_back((f - 1) | 32'h8000_0000);
        end
        // every cell bound, negative and positive, with one ulp either side
        for (int k = 1; k <= 128; k++) begin
          if (axis != 0 && k % 8 != 1)
            continue;
          if (fp32_of(k, e - 7, f)) begin
            specials.push_back(f | 32'h8000_0000);
            specials.push_back((f + 1) | 32'h8000_0000);
            specials.push_back((f - 1) | 32'h8000_0000);
            specials.push_back(f);
            specials.push_back(f - 1);
          end
        end
        foreach (specials[i]) begin
          origin = {cell_centre(random_below(256), c.exp_z), cell_centre(random_below(256), c.exp_y),
                    cell_centre(random_below(256), c.exp_x)};
          origin[32*axis +: 32] = specials[i];
          lanes.push_back(make_ray(origin, 3'(random32())));
        end
      end
      // all axes special at once
      for (int i = 0; i < 64; i++) begin
        for (int axis = 0; axis < 3; axis++)
          origin[32*axis +: 32] = specials[random_below(specials.size())];
        lanes.push_back(make_ray(origin, 3'(random32())));
      end
      send_lanes(lanes);
      wait_cycles(30);
    end
    drain_all(6000);
  endtask

  // SPLIT TYPES
  task automatic test_split_types();
    int ages [3] = '{0, 1, 127};
    core_config_t c;
    int slot;
    int ray_id;
    logic [127:0] ray;
    logic [127:0] hit;
    longint closed_at;
    ready_percent = 100;
    log_leaves = 1;

    // a ray then a hit to one bin
    for (int i = 0; i < 3; i++) begin
      c = make_config(0, 8, 8, 8, ages[i]);
      apply_config(c);
      slot = random_slot(0, c);
      ray = find_lane(0, slot, c);
      hit = find_lane(1, slot, c);
      send_beat(one_lane_beat(random_below(4), ray));
      ray_id = last_id();
      wait_cycles(12);
      send_beat(one_lane_beat(random_below(4), hit));
      closed_at = last_accept_cycle;
      wait_left(ray_id, 200);
      if (left_at(ray_id) < 0 || left_at(ray_id) - closed_at > (injected("close") ? 3 : 40))
        fail($sformatf("age limit %0d: ray in a bin closed by a hit left %0d cycles after the hit, limit 40",
                       ages[i], left_at(ray_id) < 0 ? -1 : left_at(ray_id) - closed_at));
      drain_all(2000);
      if (ages[i] != 0) begin
        traffic_config = c;
        age_bound_case();
      end
    end

    // traffic in both settings, with same-bin bursts to force closes
    for (int split = 1; split >= 0; split--) begin
      c = make_config(split, 6, 7, 8, 3);
      apply_config(c);
      build_bin_table(c);
      every_bin_ages_case(c);
      burst_bins.delete();
      for (int i = 0; i < 4; i++)
        burst_bins.push_back(random_below(128));
      burst_percent = 40;
      valid_percent = 60;
      lane_percent = 75;
      hit_percent = 50;
      ready_percent = 80;
      auto_traffic = 1;
      wait_cycles(1200);
      drain_all(4000);
    end
    burst_percent = 0;

    // split_types changed under traffic with bins part filled
    c = make_config(1, 8, 8, 8, 20);
    apply_config(c);
    valid_percent = 50;
    lane_percent = 75;
    hit_percent = 50;
    ready_percent = 100;
    auto_traffic = 1;
    wait_cycles(500);
    c.split_types = 0;
    apply_config(c);
    wait_cycles(500);
    c.split_types = 1;
    apply_config(c);
    wait_cycles(500);
    drain_all(4000);
    long_wait_age_case();
  endtask

  // EVERY BIN AGES
  // One record in each of the 128 bins at an age limit of 1, with no flush. A record waits
  // at most 11 cycles for its bin write, 2 epochs for the age check and 12 cycles from the
  // offer to its first beat. The other 127 one-entry packets may queue ahead of it, and the
  // drain takes at most 2 cycles for each.
  task automatic every_bin_ages_case(input core_config_t c);
    core_config_t aged;
    int first_id;
    int late;
    int limit;
    longint elapsed;
    longint longest;
    logic [511:0] beat;
    aged = c;
    aged.age_limit = 1;
    apply_config(aged);
    ready_percent = 100;
    log_leaves = 1;
    first_id = int'(next_ray_id);
    for (int s = 0; s < 128; s += 4) begin
      beat = '0;
      for (int l = 0; l < 4; l++)
        beat[128*l +: 128] = bin_lane_table[s + l][random_below(4)];
      beat_queue.push_back(beat);
    end
    wait_input_idle(500);
    limit = injected("age_sweep") ? 40 : 11 + 2 * 16 + 12 + 2 * 127;
    wait_cycles(limit + 20);
    late = 0;
    longest = 0;
    for (int id = first_id; id < first_id + 128; id++) begin
      elapsed = leave_cycle.exists(id) && enter_cycle.exists(id) ? leave_cycle[id] - enter_cycle[id] : -1;
      if (elapsed > longest)
        longest = elapsed;
      if (elapsed < 0 || elapsed > limit) begin
        late++;
        if (late <= 4)
          fail($sformatf("age limit 1: ray id %0d of bank %0d bin %0d left %0d cycles after acceptance, limit %0d",
                         id, (id - first_id) / 16, (id - first_id) % 16, elapsed, limit));
      end
    end
    $display("age limit 1, one record per bin (split_types %0d): last left %0d cycles after acceptance, %0d late",
             c.split_types, longest, late);
    wait_empty(200, "one record per bin at age limit 1");
    drain_all(2000);
    apply_config(c);
  endtask

  // AGE PAST THE EPOCH COUNTER
  // Bins of three banks fill with ageing off and have waited 330, 266 and 40 epochs when
  // an age limit of 100 is applied. The first two have waited longer than the epoch
  // counter spans, and each must leave within two epochs and the drain latency of the
  // apply. The bench cannot see the apply's edge, so the limit counts from the STATUS read
  // that shows the transfer done. The third bin leaves at its limit, like a lone record.
  task automatic long_wait_age_case();
    int           wait_epochs [3] = '{330, 266, 40};
    core_config_t c;
    int           banks [3];
    int           ids [3];
    longint       accepted [3];
    longint       start;
    longint       command_at;
    longint       applied;
    longint       elapsed;
    int           limit;
    c = traffic_config;
    c.age_limit = 0;
    apply_config(c);
    ready_percent = 100;
    log_leaves = 1;
    banks[0] = random_below(8);
    banks[1] = (banks[0] + 1 + random_below(7)) % 8;
    do
      banks[2] = random_below(8);
    while (banks[2] == banks[0] || banks[2] == banks[1]);

    // one ray to each bin
    start = core_cycle;
    for (int i = 0; i < 3; i++) begin
      while (core_cycle < start + longint'(wait_epochs[0] - wait_epochs[i]) * 16)
        @(core_tick);
      send_beat(one_lane_beat(i == 0 ? 0 : random_below(4), find_lane(0, slot_in_bank(banks[i], 0, c), c)));
      ids[i] = last_id();
      accepted[i] = last_accept_cycle;
    end
    while (core_cycle < accepted[0] + longint'(wait_epochs[0]) * 16)
      @(core_tick);
    for (int i = 0; i < 3; i++)
      if (left_at(ids[i]) >= 0)
        fail($sformatf("ray id %0d of bank %0d left %0d cycles after acceptance with ageing off", ids[i], banks[i],
                       left_at(ids[i]) - accepted[i]));

    // age limit 100
    c.age_limit = 100;
    reg_write(ADDR_AGE_LIMIT, {25'd0, c.age_limit});
    command_at = core_cycle;
    reg_write(ADDR_COMMAND, COMMAND_APPLY);
    wait_transfer_idle();
    applied = core_cycle;
    traffic_config = c;
    for (int i = 0; i < 3; i++)
      wait_left(ids[i], 2500);

    // Two bins past the limit may be offered on one check, so one queues behind the other.
    limit = 2 * 16 + 40 + 2;
    for (int i = 0; i < 2; i++) begin
      elapsed = left_at(ids[i]) < 0 ? -1 : left_at(ids[i]) - command_at;
      $display("age limit 100 applied after %0d epochs with ageing off: bank %0d bin left %0d cycles after the command",
               wait_epochs[i], banks[i], elapsed);
      if (elapsed < 0 || left_at(ids[i]) > applied + limit)
        fail($sformatf("age limit 100 applied after %0d epochs with ageing off: ray id %0d of bank %0d left %0d cycles after the command, limit %0d after the apply was seen done at %0d",
                       wait_epochs[i], ids[i], banks[i], elapsed, limit, applied - command_at));
    end
    elapsed = left_at(ids[2]) < 0 ? -1 : left_at(ids[2]) - accepted[2];
    if (elapsed < 0 || elapsed < 99 * 16 || elapsed > 101 * 16 + 40)
      fail($sformatf("age limit 100 applied after %0d epochs: ray id %0d left %0d cycles after acceptance, expected %0d to %0d",
                     wait_epochs[2], ids[2], elapsed, 99 * 16, 101 * 16 + 40));
    wait_empty(200, "bins past the epoch counter's span");
  endtask

  // CLAIM RACES
  task automatic align_epoch(input int phase);
    while (core_cycle % 16 != phase)
      @(core_tick);
  endtask

  task automatic test_claim_race();
    core_config_t c;
    int slot;
    logic [127:0] lane;
    logic [511:0] beat;
    longint first_accept;
    longint calibration;
    int first_id;
    int per_sixteen;
    int longest_gap;
    int start_count;
    longint burst_start;
    ready_percent = 100;
    log_leaves = 1;
    c = reset_config();
    traffic_config = c;

    // 64-record burst to one bin
    slot = random_slot(0, c);
    lane = find_lane(0, slot, c);
    start_count = packet_starts.size();
    for (int i = 0; i < 16; i++)
      beat_queue.push_back({lane, lane, lane, lane});
    @(core_tick);
    burst_start = core_cycle + 1;
    wait_input_idle(500);
    wait_empty(500, "burst");
    if (packet_starts.size() - start_count != 4) begin
      fail($sformatf("64-record burst left in %0d packets", packet_starts.size() - start_count));
    end else begin
      per_sixteen = int'((packet_starts[start_count + 3] - packet_starts[start_count] + 2) / 3);
      longest_gap = 0;
      for (int i = 1; i < 4; i++)
        if (packet_starts[start_count + i] - packet_starts[start_count + i - 1] > longest_gap)
          longest_gap = int'(packet_starts[start_count + i] - packet_starts[start_count + i - 1]);
      $display("burst packets start at cycles %0d %0d %0d %0d, first record accepted at %0d",
               packet_starts[start_count], packet_starts[start_count + 1], packet_starts[start_count + 2],
               packet_starts[start_count + 3], burst_start);
      $display("FIGURE burst_cycles_per_16 %0d", per_sixteen);
      if (longest_gap > (injected("burst") ? 18 : 19))
        fail($sformatf("burst to one bin takes %0d cycles for a fill of 16 records, limit 19", longest_gap));
    end

    // records waiting at a full bin when the claim lands
    for (int extra = 1; extra <= 3; extra++) begin
      slot = random_slot(0, c);
      lane = find_lane(0, slot, c);
      for (int i = 0; i < 4; i++)
        beat_queue.push_back({lane, lane, lane, lane});
      beat = '0;
      for (int l = 0; l < extra; l++)
        beat[128*l +: 128] = lane;
      beat_queue.push_back(beat);
      wait_input_idle(500);
      wait_cycles(60);
    end
    drain_all(2000);

    // a second record around the claim of a one-entry aged bin
    c = make_config(1, 8, 8, 8, 1);
    apply_config(c);
    slot = random_slot(0, c);
    lane = find_lane(0, slot, c);
    align_epoch(3);
    send_beat(one_lane_beat(0, lane));
    first_id = last_id();
    first_accept = last_accept_cycle;
    wait_left(first_id, 300);
    calibration = left_at(first_id) - first_accept;
    $display("one-entry bin at age limit 1 left %0d cycles after acceptance", calibration);
    wait_empty(300, "calibration");
    for (int offset = -26; offset <= 2; offset++) begin
      align_epoch(3);
      wait_cycles(32);
      send_beat(one_lane_beat(0, lane));
      first_accept = last_accept_cycle;
      while (core_cycle < first_accept + calibration + offset - 2)
        @(core_tick);
      send_beat(one_lane_beat(random_below(4), lane));
      wait_empty(400, "second record near a claim");
    end

    // the 16th record around the age check of a 15-entry bin
    for (int offset = 0; offset < 40; offset++) begin
      align_epoch(5);
      wait_cycles(32);
      for (int i = 0; i < 3; i++)
        beat_queue.push_back({lane, lane, lane, lane});
      beat_queue.push_back({128'd0, lane, lane, lane});
      wait_input_idle(100);
      first_accept = last_accept_cycle;
      while (core_cycle < first_accept + offset)
        @(core_tick);
      send_beat(one_lane_beat(random_below(4), lane));
      wait_empty(400, "16th record near the age check");
    end

    // one-epoch age limit with same-bin bursts
    build_bin_table(c);
    burst_bins.delete();
    for (int i = 0; i < 3; i++)
      burst_bins.push_back(random_slot(random_below(2), c));
    burst_percent = 70;
    valid_percent = 80;
    lane_percent = 75;
    hit_percent = 30;
    ready_percent = 70;
    auto_traffic = 1;
    wait_cycles(2500);
    drain_all(4000);
    burst_percent = 0;
  endtask

  // LANE ORDER IN ONE BIN
  // Neighbouring entries get ray IDs that differ in every bit, so an entry written to the
  // wrong half of its SRAM word, even in one bit, shows up as a wrong or unknown ID.
  logic [23:0] pair_ids_used [logic [23:0]];

  function automatic logic [23:0] pair_id(input int position, input logic [23:0] previous);
    logic [23:0] id;
    if (position % 2 == 1)
      return {2'b01, ~previous[21:0]};
    do
      id = {2'b10, 22'(random32())};
    while (pair_ids_used.exists(id) || pair_ids_used.exists({2'b01, ~id[21:0]}));
    pair_ids_used[id] = id;
    pair_ids_used[{2'b01, ~id[21:0]}] = id;
    return id;
  endfunction

  // Compare the packets logged for one bin with the IDs sent to it and the packet sizes expected.
  function automatic void check_bin_packets(input int slot, input logic [23:0] sent [$], input int sizes [$]);
    int first;
    int taken;
    int packet;
    first = 0;
    taken = 0;
    packet = 0;
    foreach (logged_headers[k]) begin
      if (int'(logged_headers[k][14:8]) == slot) begin
        if (packet >= sizes.size() || logged_sizes[k] != sizes[packet]) begin
          fail($sformatf("bank %0d bin %0d: packet %0d holds %0d entries, expected %0d", slot / 16, slot % 16,
                         packet, logged_sizes[k], packet < sizes.size() ? sizes[packet] : 0));
        end else begin
          for (int j = 0; j < logged_sizes[k]; j++) begin
            if (taken + j < sent.size() && 24'(logged_ids[first + j]) !== sent[taken + j])
              fail($sformatf("bank %0d bin %0d: entry %0d of packet %0d is ray id 0x%06h, expected 0x%06h",
                             slot / 16, slot % 16, j, packet, logged_ids[first + j], sent[taken + j]));
          end
          taken += logged_sizes[k];
        end
        packet++;
      end
      first += logged_sizes[k];
    end
    if (packet != sizes.size())
      fail($sformatf("bank %0d bin %0d: %0d packets, expected %0d", slot / 16, slot % 16, packet, sizes.size()));
  endfunction

  // One lane sends an odd number of records to one bin of every bank, then a fill and three more.
  task automatic lane_order_case();
    int sizes [$];
    int lane_number;
    int slots [8];
    int total;
    logic [23:0] sent [8][$];
    logic [23:0] id;
    lane_number = random_below(4);
    for (int b = 0; b < 8; b++)
      slots[b] = 16 * b + random_below(16);
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 0)
        sizes = '{5};
      else
        sizes = '{16, 3};
      total = 0;
      foreach (sizes[k])
        total += sizes[k];
      for (int b = 0; b < 8; b++)
        sent[b].delete();
      logged_headers.delete();
      logged_sizes.delete();
      logged_ids.delete();
      log_packets = 1;

      for (int i = 0; i < total; i++) begin
        for (int b = 0; b < 8; b++) begin
          id = pair_id(i, i == 0 ? 24'd0 : sent[b][i - 1]);
          sent[b].push_back(id);
          chosen_ids.push_back(id);
          beat_queue.push_back(one_lane_beat(lane_number, bin_lane_table[slots[b]][random_below(4)]));
        end
      end
      wait_input_idle(2000);
      wait_cycles(60);
      issue_flush();
      wait_empty(1000, "records of one lane to one bin of each bank");
      log_packets = 0;

      if (injected("pair_order"))
        sent[4][1] = sent[4][0];
      for (int b = 0; b < 8; b++)
        check_bin_packets(slots[b], sent[b], sizes);
    end
    $display("lane %0d: 5, then 16 and 3 records to one bin of each bank left in order", lane_number);
  endtask

  // FLUSH WITH RECORDS IN THE FRONT END
  // Start a flush frame on a ring edge and count core cycles until rec_ready falls.
  task automatic flush_frame(output longint start, output longint close_at, input int beat_at,
                             input logic [511:0] beat);
    int guard;
    @(ring_tick);
    start = core_cycle;
    close_at = -1;
    ring_push(1'b1, 1'b1, ring_header(OP_WRITE, 8'd0, ADDR_COMMAND));
    ring_push(1'b1, 1'b0, COMMAND_FLUSH);
    guard = 0;
    while ((close_at < 0 || core_cycle <= start + beat_at) && guard < 500) begin
      if (beat_at >= 0 && core_cycle == start + beat_at && close_at < 0)
        beat_queue.push_back(beat);
      @(core_tick);
      if (close_at < 0 && rec_ready !== 1'b1)
        close_at = core_cycle;
      guard++;
    end
    guard = 0;
    while (rec_ready !== 1'b1 && guard < 500) begin
      @(core_tick);
      guard++;
    end
  endtask

  // With ageing off only the flush's mark sends these records, so the flush must wait for
  // the key lanes even when every bank FIFO is still empty.
  task automatic flush_front_end_case();
    longint start;
    longint close_at;
    longint records_before;
    int close_delay;
    int first_offset;
    int gap;
    int near_close;
    logic [511:0] beat;
    flush_frame(start, close_at, -1, '0);
    close_delay = int'(close_at - start);
    wait_transfer_idle();
    first_offset = close_delay - 17 + (injected("front_window") ? 20 : 0);
    if (first_offset < 0)
      first_offset = 0;
    near_close = 0;
    withdraw = 1;
    for (int offset = first_offset; offset < first_offset + 20; offset++) begin
      beat = '0;
      for (int l = 0; l < 4; l++)
        beat[128*l +: 128] = bin_lane_table[random_below(128)][random_below(4)];
      records_before = count_records;
      flush_frame(start, close_at, offset, beat);
      wait_input_idle(100);
      if (count_records != records_before) begin
        gap = int'(close_at - last_accept_cycle);
        if (gap >= 1 && gap <= 3)
          near_close++;
      end
      wait_empty(injected("front_flush") ? 1 : 200, "flush with records in the front end");
      wait_transfer_idle();
    end
    withdraw = 0;
    $display("flush reaches rec_ready %0d cycles after its frame, %0d beats accepted 1 to 3 cycles before it",
             close_delay, near_close);
    if (near_close == 0)
      fail("no beat was accepted 1 to 3 cycles before a flush closed the input");
  endtask

  // FLUSH
  task automatic test_flush();
    core_config_t c;
    logic [511:0] beat;
    int start_count;
    longint flush_at;
    longint done_at;
    int low_run;
    int guard;
    int accepted_before;
    ready_percent = 100;
    c = make_config(1, 8, 8, 8, 0);
    apply_config(c);
    build_bin_table(c);

    // one record per bin, then a flush
    start_count = packet_starts.size();
    for (int s = 0; s < 128; s += 4) begin
      beat = '0;
      for (int l = 0; l < 4; l++)
        beat[128*l +: 128] = bin_lane_table[s + l][random_below(4)];
      beat_queue.push_back(beat);
    end
    wait_input_idle(500);
    wait_cycles(80);
    if (packet_starts.size() != start_count)
      fail("a packet left with ageing off and no bin full");
    flush_at = core_cycle;
    issue_flush();
    wait_empty(injected("flush_bound") ? 10 : 1000, "one record per bin then a flush");
    done_at = core_cycle;
    if (packet_starts.size() - start_count != 128)
      fail($sformatf("flush of 128 one-entry bins gave %0d packets", packet_starts.size() - start_count));
    $display("FIGURE flush_128_bins_cycles %0d", done_at - flush_at);

    // directed flush cases on empty bins
    lane_order_case();
    flush_front_end_case();

    // stalled output, flush, release with ageing off
    ready_percent = 0;
    valid_percent = 100;
    lane_percent = 100;
    hit_percent = 25;
    auto_traffic = 1;
    low_run = 0;
    guard = 0;
    while (low_run < 40 && guard < 4000) begin
      @(core_tick);
      low_run = rec_ready === 1'b1 ? 0 : low_run + 1;
      guard++;
    end
    if (low_run < 40)
      fail("input never stalled with pkt_ready low");
    stop_traffic();
    $display("stalled with %0d records inside", outstanding.size());
    issue_flush();
    wait_cycles(100);
    ready_percent = 100;
    wait_empty(3000, "flush with the output stalled");
    wait_transfer_idle();
    snapshot_check();

    // flushes under full-rate traffic
    auto_traffic = 1;
    wait_cycles(300);
    for (int i = 0; i < 4; i++) begin
      accepted_before = int'(count_records);
      if (i == 2) begin
        ring_push(1'b1, 1'b1, ring_header(OP_WRITE, 8'd0, ADDR_COMMAND));
        ring_push(1'b1, 1'b0, COMMAND_FLUSH);
      end
      issue_flush();
      guard = 0;
      while (count_records < accepted_before + 400 && guard < 600) begin
        @(core_tick);
        guard++;
      end
      if (count_records < accepted_before + 400)
        fail("record input did not come back after a flush under traffic");
    end
    drain_all(3000);
  endtask

  // RING
  task automatic test_ring();
    logic [31:0] value;
    core_config_t first;
    core_config_t second;
    core_config_t during_reset;
    int hops [8] = '{1, 2, 3, 127, 128, 200, 254, 255};
    ready_percent = 100;

    // reset values and access rules
    reg_expect(ADDR_ID, injected("register") ? 32'h5253_5500 : ID_VALUE);
    reg_expect(ADDR_CONTROL, CONTROL_RESET);
    reg_expect(ADDR_EXPONENT, EXPONENT_RESET);
    reg_expect(ADDR_AGE_LIMIT, AGE_LIMIT_RESET);
    reg_expect(ADDR_COMMAND, 32'd0);
    reg_expect(ADDR_STATUS, 32'd0);
    for (int a = ADDR_RECORDS; a <= ADDR_STALL_CYCLES; a++)
      reg_expect(8'(a), 32'd0);
    foreach (hops[i])
      reg_expect(8'(hops[i]) ^ 8'h40, 32'd0);
    reg_expect(8'h06, 32'd0);
    reg_expect(8'h0F, 32'd0);
    reg_expect(8'h18, 32'd0);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CONTROL, 32'd0);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONTROL, 32'd1);
    reg_write(ADDR_EXPONENT, 32'hA5C3_E1F7);
    reg_expect(ADDR_EXPONENT, 32'h00C3_E1F7);
    reg_write(ADDR_AGE_LIMIT, 32'hFFFF_FF80);
    reg_expect(ADDR_AGE_LIMIT, 32'd0);
    reg_write(ADDR_AGE_LIMIT, 32'h0001_2345);
    reg_expect(ADDR_AGE_LIMIT, 32'h45);
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'd0);
    reg_write(ADDR_RECORDS, 32'h1234);
    reg_write(ADDR_STALL_CYCLES, 32'h1234);
    reg_expect(ADDR_RECORDS, 32'd0);
    reg_expect(ADDR_STALL_CYCLES, 32'd0);
    reg_write(8'h07, 32'hFFFF_FFFF);
    reg_expect(8'h07, 32'd0);
    reg_write(8'hFF, 32'hFFFF_FFFF);
    reg_expect(8'hFF, 32'd0);
    write_shadows(reset_config());

    // hop counts: frames for other nodes pass with the hop decremented and no effect
    foreach (hops[i]) begin
      ring_push(1'b1, 1'b1, ring_header(OP_WRITE, 8'(hops[i]), ADDR_CONTROL));
      ring_push(1'b1, 1'b0, 32'h0);
      ring_push(1'b1, 1'b1, ring_header(OP_READ, 8'(hops[i]), ADDR_ID));
      ring_push(1'b1, 1'b0, random32());
    end
    ring_push(1'b1, 1'b1, ring_header(2'b00, 8'd0, ADDR_CONTROL));
    ring_push(1'b1, 1'b0, 32'h0);
    ring_push(1'b1, 1'b1, ring_header(2'b11, 8'd0, ADDR_CONTROL));
    ring_push(1'b1, 1'b0, 32'h0);
    ring_wait_sent();
    reg_expect(ADDR_CONTROL, 32'd1);

    // frames with a missing data beat, stray data beats
    ring_push(1'b1, 1'b1, ring_header(OP_WRITE, 8'd0, ADDR_CONTROL));
    ring_push(1'b0, 1'b0, 32'h0);
    ring_push(1'b1, 1'b0, 32'h0);
    ring_push(1'b1, 1'b1, ring_header(OP_WRITE, 8'd0, ADDR_AGE_LIMIT));
    ring_push(1'b1, 1'b1, ring_header(OP_READ, 8'd0, ADDR_ID));
    ring_push(1'b1, 1'b0, 32'h0);
    ring_push(1'b1, 1'b0, 32'h5A5A_A5A5);
    ring_push(1'b1, 1'b1, ring_header(OP_READ, 8'd0, ADDR_EXPONENT));
    ring_push(1'b0, 1'b0, 32'h0);
    ring_push(1'b1, 1'b0, 32'h1111_2222);
    ring_wait_sent();
    reg_expect(ADDR_CONTROL, 32'd1);
    reg_expect(ADDR_AGE_LIMIT, AGE_LIMIT_RESET);

    // apply, write, apply in consecutive frames
    first = make_config(1, 5, 6, 7, 9);
    second = make_config(1, 9, 3, 4, 9);
    write_shadows(first);
    ring_push(1'b1, 1'b1, ring_header(OP_WRITE, 8'd0, ADDR_COMMAND));
    ring_push(1'b1, 1'b0, COMMAND_APPLY);
    ring_push(1'b1, 1'b1, ring_header(OP_WRITE, 8'd0, ADDR_EXPONENT));
    ring_push(1'b1, 1'b0, {8'd0, second.exp_z, second.exp_y, second.exp_x});
    ring_push(1'b1, 1'b1, ring_header(OP_WRITE, 8'd0, ADDR_COMMAND));
    ring_push(1'b1, 1'b0, COMMAND_APPLY);
    ring_wait_sent();
    wait_transfer_idle();
    traffic_config = second;
    valid_percent = 50;
    lane_percent = 75;
    hit_percent = 20;
    auto_traffic = 1;
    wait_cycles(300);
    drain_all(2000);

    // apply while the core is in reset
    during_reset = make_config(1, 3, 9, 2, 5);
    @(core_tick);
    core_rst_n <= 1'b0;
    wait_cycles(8);
    write_shadows(during_reset);
    reg_write(ADDR_COMMAND, COMMAND_APPLY);
    repeat (4) @(ring_tick);
    @(core_tick);
    core_rst_n <= 1'b1;
    wait_transfer_idle();
    traffic_config = during_reset;
    age_bound_case();
    auto_traffic = 1;
    ready_percent = 60;
    wait_cycles(600);
    drain_all(3000);

    // counters through snapshots
    snapshot_check();
    auto_traffic = 1;
    wait_cycles(200);
    drain_all(3000);
    reg_read(ADDR_RECORDS, value);
    if (longint'(value) == count_records)
      fail("RECORDS changed without a snapshot");
    ring_push(1'b1, 1'b1, ring_header(OP_WRITE, 8'd0, ADDR_COMMAND));
    ring_push(1'b1, 1'b0, COMMAND_SNAPSHOT);
    snapshot_check();
  endtask

  // RESETS
  task automatic wait_packet_offer(input int bound);
    int guard;
    guard = 0;
    while (pkt_valid !== 1'b1 && guard < bound) begin
      @(core_tick);
      guard++;
    end
  endtask

  // STATUS is read back to back from before a core reset until well after its release.
  // No command is outstanding, so the transfer and snapshot bits must stay clear throughout.
  task automatic core_reset_status_reads(input int delay, input int cycles);
    logic [31:0] status;
    ring_results.delete();
    for (int k = 0; k < 20; k++) begin
      ring_push(1'b1, 1'b1, ring_header(OP_READ, 8'd0, ADDR_STATUS));
      ring_push(1'b1, 1'b0, 32'h0);
    end
    wait_packet_offer(400);
    wait_cycles(delay);
    core_reset(cycles);
    ring_wait_sent();
    if (ring_results.size() != 20)
      fail($sformatf("%0d of 20 STATUS reads around a core reset came back", ring_results.size()));
    foreach (ring_results[k]) begin
      status = ring_results[k];
      if (injected("quiet_status") && k == 6)
        status[0] = 1'b1;
      if (status[3:0] !== 4'd0)
        fail($sformatf("STATUS read %0d around a core reset with no command written reads 0x%08h", k, status));
    end
  endtask

  // SNAPSHOT ACROSS A CORE RESET
  task automatic wait_snapshot_done(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while ((status[4] !== 1'b1 || status[3:2] !== 2'b00) && polls < 40);
    if (status[4] !== 1'b1 || status[3:2] !== 2'b00)
      fail($sformatf("%s: snapshot not done and idle after 40 STATUS reads, STATUS 0x%08h", what, status));
  endtask

  // A snapshot taken at edge t holds the bench counts of edge t - 3, because the port
  // events are registered twice on their way into the counters. HOLD_CYCLES comes from
  // the hold state, one register nearer, so it holds the count of edge t - 2. The bench
  // stops counting rec_ready low at the reset's first edge, and up to two more hold
  // cycles can be counted in the core before its counters clear.
  function automatic bit snapshot_from(input logic [31:0] value [8], input longint edge_number);
    counts_t k;
    longint hold_edge;
    longint reset_first;
    longint hold_low;
    longint hold_high;
    if (!count_history.exists(edge_number) || !count_history.exists(edge_number + 1))
      return 0;
    k = count_history[edge_number];
    if (value[0] != 32'(k.records) || value[1] != 32'(k.rays) || value[2] != 32'(k.hits) ||
        value[3] != 32'(k.full) || value[4] != 32'(k.partial) || value[5] != 32'(k.entries) ||
        value[7] != 32'(k.stall))
      return 0;
    hold_edge = edge_number + 1;
    reset_first = clear_cycle - 3;
    if (hold_edge >= reset_first && hold_edge < clear_cycle && count_history.exists(reset_first - 1)) begin
      hold_low = count_history[reset_first - 1].ready_low;
      hold_high = hold_low + (hold_edge - reset_first + 1 < 2 ? hold_edge - reset_first + 1 : 2);
    end else begin
      hold_low = count_history[hold_edge].ready_low;
      hold_high = hold_low;
    end
    if (count_history[hold_edge].flush)
      hold_low = 0;
    return longint'(value[6]) >= hold_low && longint'(value[6]) <= hold_high;
  endfunction

  // Counts from before the reset are those of the take or of the clear, for a snapshot
  // written up to three ring cycles after the clear. Counts from after the reset come
  // from a take at least 12 cycles after the release, for a snapshot written after the clear.
  task automatic check_cut_snapshot(input longint write_cycle, input string what, output longint found);
    logic [31:0] value [8];
    longint late_write;
    string  when;
    late_write = clear_cycle + longint'($ceil(3.0 * ring_period_ns / core_period_ns));
    for (int a = 0; a < 8; a++)
      reg_read(ADDR_RECORDS + 8'(a), value[a]);
    found = -1;
    if (write_cycle <= late_write)
      for (longint e = write_cycle - 3; e <= clear_cycle - 3 && found < 0; e++)
        if (snapshot_from(value, e))
          found = e;
    if (write_cycle > clear_cycle)
      for (longint e = release_cycle + 9; count_history.exists(e + 1) && found < 0; e++)
        if (snapshot_from(value, e))
          found = e;
    if (write_cycle <= late_write && write_cycle > clear_cycle)
      when = "before the reset or after the release";
    else if (write_cycle <= late_write)
      when = "before the reset";
    else
      when = "after the release";
    if (found < 0)
      fail($sformatf("%s: counters read records %0d rays %0d hits %0d full %0d partial %0d entries %0d hold %0d stall %0d, which the bench never counted on one edge %s",
                     what, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], when));
  endtask

  task automatic snapshot_cut_trial(input int offset, input int cycles, output bit from_clear);
    longint write_cycle;
    longint found;
    string  what;
    what = $sformatf("snapshot with a core reset of %0d cycles %0d cycles after it", cycles, offset);
    wait_cycles(80);
    count_history.delete();
    keep_history = 1;
    command_write_sampled(COMMAND_SNAPSHOT);
    write_cycle = core_cycle;
    wait_cycles(offset);
    core_reset(cycles);
    traffic_config = reset_config();
    wait_snapshot_done(what);
    keep_history = 0;
    check_cut_snapshot(write_cycle, what, found);
    from_clear = found == clear_cycle - 3;
  endtask

  // The core holds its acknowledge through the reset, so the ring keeps the snapshot
  // pending until after the release.
  task automatic snapshot_in_reset_trial(input int delay);
    logic [31:0] status;
    longint      write_cycle;
    longint      late_write;
    longint      found;
    string       what;
    what = $sformatf("snapshot written %0d cycles into a core reset", delay);
    wait_cycles(80);
    count_history.delete();
    keep_history = 1;
    @(core_tick);
    core_rst_n <= 1'b0;
    wait_cycles(delay);
    command_write_sampled(COMMAND_SNAPSHOT);
    write_cycle = core_cycle;
    late_write = clear_cycle + longint'($ceil(3.0 * ring_period_ns / core_period_ns));
    reg_read(ADDR_STATUS, status);
    if (write_cycle > late_write && status[4:2] !== 3'b011)
      fail($sformatf("%s: STATUS reads 0x%08h in the reset, expected the snapshot pending", what, status));
    wait_cycles(8);
    core_rst_n <= 1'b1;
    traffic_config = reset_config();
    wait_snapshot_done(what);
    keep_history = 0;
    check_cut_snapshot(write_cycle, what, found);
    if (found >= 0 && found < clear_cycle)
      $display("%s, %0d after the clear: counts from before the reset", what, write_cycle - clear_cycle);
    else if (found >= 0)
      $display("%s, %0d after the clear: counts of %0d edges after the release", what, write_cycle - clear_cycle,
               found + 3 - release_cycle);
  endtask

  // Snapshot span, from the write to the first of back-to-back STATUS reads that shows it idle
  task automatic measure_snapshot_span(output int span);
    logic [31:0] status;
    longint write_cycle;
    int seen;
    int guard;
    ring_results.delete();
    command_write_sampled(COMMAND_SNAPSHOT);
    write_cycle = core_cycle;
    for (int k = 0; k < 16; k++) begin
      ring_push(1'b1, 1'b1, ring_header(OP_READ, 8'd0, ADDR_STATUS));
      ring_push(1'b1, 1'b0, 32'h0);
    end
    span = -1;
    seen = 0;
    guard = 0;
    while (span < 0 && guard < 40) begin
      @(ring_tick);
      guard++;
      if (ring_results.size() > seen) begin
        status = ring_results[seen];
        seen++;
        if (status[4] === 1'b1 && status[3:2] === 2'b00)
          span = int'(core_cycle - write_cycle);
      end
    end
    ring_wait_sent();
    if (span < 0)
      fail("snapshot not idle within 16 back-to-back STATUS reads");
  endtask

  task automatic snapshot_reset_sweep();
    int    span;
    bit    from_clear;
    int    clear_count;
    string lengths;
    valid_percent = 90;
    lane_percent = 90;
    hit_percent = 30;
    ready_percent = 70;
    auto_traffic = 1;
    wait_cycles(100);
    measure_snapshot_span(span);

    // reset start in every core cycle of the handshake
    for (int pass = 0; pass < 2; pass++) begin
      clear_count = 0;
      lengths = pass == 0 ? "6" : "7 to 20";
      for (int offset = 0; offset <= span; offset++) begin
        snapshot_cut_trial(offset, pass == 0 ? 6 : 7 + offset % 14, from_clear);
        clear_count += from_clear;
      end
      $display("snapshot cut by a core reset of %s cycles at offsets 0 to %0d: %0d held the counts of the clear",
               lengths, span, clear_count);
    end

    // snapshot written while the core is in reset
    for (int delay = 0; delay <= 30; delay += 6)
      snapshot_in_reset_trial(delay);
    drain_all(3000);
    snapshot_check();
  endtask

  task automatic test_reset_core();
    int lengths [12] = '{6, 6, 7, 6, 9, 6, 20, 6, 6, 12, 6, 8};
    core_config_t c;
    c = make_config(0, 6, 7, 9, 2);
    apply_config(c);
    valid_percent = 90;
    lane_percent = 90;
    hit_percent = 30;
    ready_percent = 70;
    auto_traffic = 1;
    wait_cycles(400);
    for (int i = 0; i < 12; i++) begin
      core_reset_status_reads(i % 6, lengths[i]);
      traffic_config = reset_config();
      wait_transfer_idle();
      wait_cycles(150 + random_below(100));
    end
    reg_expect(ADDR_CONTROL, {31'd0, c.split_types});
    reg_expect(ADDR_EXPONENT, {8'd0, c.exp_z, c.exp_y, c.exp_x});
    reg_expect(ADDR_AGE_LIMIT, {25'd0, c.age_limit});
    drain_all(3000);
    wait_transfer_idle();
    age_bound_case();
    snapshot_check();
    snapshot_reset_sweep();
  endtask

  task automatic command_write_sampled(input logic [31:0] command);
    int guard;
    ring_push(1'b1, 1'b1, ring_header(OP_WRITE, 8'd0, ADDR_COMMAND));
    ring_push(1'b1, 1'b0, command);
    guard = 0;
    while (ring_tx.size() != 0 && guard < 100) begin
      @(ring_tick);
      guard++;
    end
    @(ring_tick);
  endtask

  task automatic test_reset_ring();
    core_config_t c;
    core_config_t known;
    int guard;
    c = make_config(1, 7, 7, 7, 3);
    apply_config(c);
    valid_percent = 60;
    lane_percent = 80;
    ready_percent = 80;
    auto_traffic = 1;
    wait_cycles(300);

    // ring reset alone in traffic, a frame right after the release
    reg_write(ADDR_EXPONENT, 32'h0003_0405);
    ring_reset(4);
    guard = 0;
    while (ring_release_count != 2 && guard < 20) begin
      @(ring_tick);
      guard++;
    end
    ring_push(1'b1, 1'b1, ring_header(OP_WRITE, 8'd0, ADDR_AGE_LIMIT));
    ring_push(1'b1, 1'b0, 32'h11);
    ring_wait_sent();
    reg_expect(ADDR_AGE_LIMIT, 32'h11);
    reg_expect(ADDR_EXPONENT, EXPONENT_RESET);
    reg_expect(ADDR_CONTROL, CONTROL_RESET);
    reg_expect(ADDR_STATUS, 32'd0);
    wait_cycles(300);

    // frames sent during the reset are ignored
    @(ring_tick);
    ring_rst_n <= 1'b0;
    repeat (3) @(ring_tick);
    ring_push(1'b1, 1'b1, ring_header(OP_WRITE, 8'd0, ADDR_CONTROL));
    ring_push(1'b1, 1'b0, 32'h0);
    ring_push(1'b1, 1'b1, ring_header(OP_WRITE, 8'd0, ADDR_COMMAND));
    ring_push(1'b1, 1'b0, COMMAND_APPLY);
    repeat (6) @(ring_tick);
    ring_rst_n <= 1'b1;
    status_after_ring_release("ring reset with frames sent during it");
    reg_expect(ADDR_CONTROL, CONTROL_RESET);
    reg_expect(ADDR_AGE_LIMIT, AGE_LIMIT_RESET);
    reg_expect(ADDR_STATUS, 32'd0);

    // test mode holds both domains out of reset
    reg_write(ADDR_CONTROL, 32'h0);
    @(core_tick);
    test_mode <= 1'b1;
    wait_cycles(2);
    core_rst_n <= 1'b0;
    ring_rst_n <= 1'b0;
    wait_cycles(40);
    reg_expect(ADDR_CONTROL, 32'h0);
    core_rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    wait_cycles(2);
    test_mode <= 1'b0;
    wait_cycles(100);
    reg_write(ADDR_CONTROL, CONTROL_RESET);

    // ring reset in each ring cycle of an apply transfer
    for (int d = 0; d < 10; d++) begin
      $display("ring reset %0d ring cycles after an apply, from cycle %0d", d, core_cycle);
      c = make_config(d % 2, 4 + d % 5, 8, 6, 3);
      write_shadows(c);
      command_write_sampled(COMMAND_APPLY);
      repeat (d) @(ring_tick);
      ring_rst_n <= 1'b0;
      transfer_cut = transfer_unresolved;
      repeat (4) @(ring_tick);
      ring_rst_n <= 1'b1;
      status_after_ring_release($sformatf("ring reset %0d ring cycles after an apply", d));
      repeat (2) @(ring_tick);
      reg_expect(ADDR_STATUS, 32'd0);
      wait_transfer_idle();
      wait_cycles(100);
      known = make_config(1, 8 - d % 3, 8, 8, 3);
      apply_config(known);
      wait_cycles(100);
    end
    drain_all(3000);
  endtask

  task automatic test_reset_both();
    core_config_t c;
    c = make_config(0, 5, 6, 7, 2);
    apply_config(c);
    valid_percent = 80;
    lane_percent = 80;
    ready_percent = 80;
    auto_traffic = 1;
    wait_cycles(300);

    // both at their minimum lengths, then both released together
    for (int variant = 0; variant < 2; variant++) begin
      @(ring_tick);
      core_rst_n <= 1'b0;
      ring_rst_n <= 1'b0;
      fork
        begin
          wait_cycles(variant == 0 ? 6 : 22);
          core_rst_n <= 1'b1;
        end
        begin
          repeat (4) @(ring_tick);
          if (variant != 0)
            @(core_tick);
          ring_rst_n <= 1'b1;
        end
      join
      traffic_config = reset_config();
      status_after_ring_release("core and ring reset together");
      reg_expect(ADDR_ID, ID_VALUE);
      reg_expect(ADDR_CONTROL, CONTROL_RESET);
      reg_expect(ADDR_AGE_LIMIT, AGE_LIMIT_RESET);
      reg_expect(ADDR_STATUS, 32'd0);
      wait_cycles(300);
      apply_config(c);
      wait_cycles(200);
    end

    // core reset in each core cycle of an apply transfer
    for (int d = 0; d < 40; d++) begin
      c = make_config(d % 2, 5 + d % 4, 6, 7 - d % 3, 2);
      write_shadows(c);
      command_write_sampled(COMMAND_APPLY);
      wait_cycles(d);
      core_reset(6);
      wait_transfer_idle();
      traffic_config = c;
      wait_cycles(60);
    end
    c = make_config(1, 8, 8, 8, 4);
    apply_config(c);
    wait_cycles(300);
    drain_all(3000);
    snapshot_check();
  endtask

  task automatic run_test();
    if (injected("watchdog"))
      watchdog_cycles = 3000;
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "fp_special": test_fp_special();
      "split_types": test_split_types();
      "claim_race": test_claim_race();
      "flush": test_flush();
      "ring": test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    wait_empty(10, "end of run");
  endtask

  // MAIN
  initial begin
    // Assertions inside the design are held off until both domains have been reset, because
    // from a random start state they fire before the first reset has acted.
    $assertoff(0, dut);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("inject=%s", inject));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    for (int i = 0; i < 8; i++)
      void'(random32());
    $display("run %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);

    reset_version = new_version(reset_config());
    latest_version = reset_version;
    allowed_versions.push_back(reset_version);
    shadow_reset();
    traffic_config = reset_config();
    clear_scoreboard();
    sram_events_seen = fakeregfile_128x64_events::count;
    for (int l = 0; l < 4; l++)
      lane_sequence[l] = 0;

    // initial reset of both domains
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    // Release just after the edge, because simulators differ on whether a
    // nonblocking write from a process woken by that edge lands before it.
    @(posedge core_clk);
    core_rst_n <= #1ps 1'b1;
    @(posedge ring_clk);
    ring_rst_n <= #1ps 1'b1;
    ring_checks_on = 1;
    status_after_ring_release("power-up reset");
    $asserton(0, dut);
    checks_on = 1;
    wait_cycles(10);

    run_test();

    wait_cycles(20);
    $display("checked %0d packets, %0d ring beats", packets_seen, ring_beats_checked);
    if (timed_writes != 0) begin
      $display("%0d records timed to their bin write, slowest %0d cycles: %s", timed_writes, slowest_write,
               slowest_text);
      $display("FIGURE accept_to_write_cycles %0d", slowest_write);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
