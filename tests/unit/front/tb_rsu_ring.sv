// Unit testbench of the ring unit: frame rules, registers, apply, flush, snapshot and resets.
module tb_rsu_ring;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sof = 1'b0;
  logic [31:0] ring_in_data = 32'd0;
  logic [2:0]  cnt_records = 3'd0;
  logic [2:0]  cnt_rays = 3'd0;
  logic [2:0]  cnt_hits = 3'd0;
  logic        cnt_hold = 1'b0;
  logic        cnt_full_packet = 1'b0;
  logic        cnt_partial_packet = 1'b0;
  logic [2:0]  cnt_entries = 3'd0;
  logic        cnt_stall = 1'b0;
  logic        ring_out_valid;
  logic        ring_out_sof;
  logic [31:0] ring_out_data;
  logic        cfg_split_types;
  logic [7:0]  cfg_exp_x;
  logic [7:0]  cfg_exp_y;
  logic [7:0]  cfg_exp_z;
  logic [6:0]  cfg_age_limit;
  logic        flush_request;

  always #454.5ps core_clk = !core_clk;
  always #2.5ns ring_clk = !ring_clk;

  rsu_ring dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (1'b0),
    .ring_in_valid      (ring_in_valid),
    .ring_in_sof        (ring_in_sof),
    .ring_in_data       (ring_in_data),
    .cnt_records        (cnt_records),
    .cnt_rays           (cnt_rays),
    .cnt_hits           (cnt_hits),
    .cnt_hold           (cnt_hold),
    .cnt_full_packet    (cnt_full_packet),
    .cnt_partial_packet (cnt_partial_packet),
    .cnt_entries        (cnt_entries),
    .cnt_stall          (cnt_stall),
    .ring_out_valid     (ring_out_valid),
    .ring_out_sof       (ring_out_sof),
    .ring_out_data      (ring_out_data),
    .cfg_split_types    (cfg_split_types),
    .cfg_exp_x          (cfg_exp_x),
    .cfg_exp_y          (cfg_exp_y),
    .cfg_exp_z          (cfg_exp_z),
    .cfg_age_limit      (cfg_age_limit),
    .flush_request      (flush_request)
  );

  int errors = 0;

  // RING FRAME CHECKER
  // A beat sampled at edge k is on ring_out when edge k + 2 samples it.
  logic [33:0] sampled [$];
  logic [31:0] read_result;
  int          reads_seen = 0;
  logic        addressed_read_1;
  logic        addressed_read_2;
  logic        addressed_any_1;

  always @(posedge ring_clk) begin
    logic [33:0] beat;
    logic [33:0] previous;
    logic [33:0] expected;
    if (!ring_rst_n) begin
      sampled.delete();
    end else begin
      if (sampled.size() >= 2) begin
        beat = sampled[sampled.size() - 2];
        previous = (sampled.size() >= 3) ? sampled[sampled.size() - 3] : 34'd0;
        expected = beat[33] ? beat : 34'd0;
        if (beat[33] && beat[32])
          expected[23:16] = beat[23:16] - 8'd1;
        // data beat of an addressed read is replaced
        if (beat[33] && !beat[32] && previous[33] && previous[32] && previous[23:16] == 8'd0 && previous[31:30] == 2'b10) begin
          read_result = ring_out_data;
          reads_seen++;
          expected[31:0] = ring_out_data;
        end
        if ({ring_out_valid, ring_out_sof, ring_out_data} !== expected) begin
          $error("ring out %0d %0d %08h, expected %0d %0d %08h", ring_out_valid, ring_out_sof, ring_out_data,
                 expected[33], expected[32], expected[31:0]);
          errors++;
        end
      end
      sampled.push_back({ring_in_valid, ring_in_valid && ring_in_sof, ring_in_data});
      if (sampled.size() > 8)
        void'(sampled.pop_front());
    end
  end

  // RING DRIVER
  task automatic ring_beat(input logic valid, input logic sof, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_sof = sof;
    ring_in_data = data;
  endtask

  task automatic ring_idle(input int cycles);
    for (int i = 0; i < cycles; i++)
      ring_beat(1'b0, 1'b0, 32'($urandom));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    ring_beat(1'b1, 1'b1, {2'b01, 6'($urandom), 8'd0, 8'($urandom), address});
    ring_beat(1'b1, 1'b0, data);
    ring_idle(1);
  endtask

  task automatic ring_write_back_to_back(input logic [7:0] address, input logic [31:0] data);
    ring_beat(1'b1, 1'b1, {2'b01, 6'd0, 8'd0, 8'd0, address});
    ring_beat(1'b1, 1'b0, data);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    int reads_before;
    reads_before = reads_seen;
    ring_beat(1'b1, 1'b1, {2'b10, 6'd0, 8'd0, 8'd0, address});
    ring_beat(1'b1, 1'b0, 32'hdead_beef);
    ring_idle(3);
    if (reads_seen != reads_before + 1) begin
      $error("read of %02h returned nothing", address);
      errors++;
    end
    data = read_result;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== value) begin
      $error("register %02h reads %08h, expected %08h", address, data, value);
      errors++;
    end
  endtask

  task automatic wait_idle(input int limit);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      ring_read(8'h05, status);
      polls++;
    end while ((status[0] || status[2]) && polls < limit);
    if (status[0] || status[2]) begin
      $error("handshakes still busy, status %02h", status);
      errors++;
    end
  endtask

  // CORE SIDE
  int          flush_pulses = 0;
  longint      totals [8];
  bit          counting = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n && flush_request)
      flush_pulses++;
  end

  // Increments with records = rays + hits in every cycle, so a snapshot
  // taken on one edge keeps that sum
  always @(posedge core_clk) begin
    logic [2:0] rays;
    logic [2:0] hits;
    if (counting) begin
      rays = 3'($urandom_range(0, 2));
      hits = 3'($urandom_range(0, 2));
      cnt_rays <= rays;
      cnt_hits <= hits;
      cnt_records <= rays + hits;
      cnt_hold <= 1'($urandom);
      cnt_full_packet <= 1'($urandom);
      cnt_partial_packet <= 1'($urandom);
      cnt_entries <= 3'($urandom_range(0, 4));
      cnt_stall <= 1'($urandom);
    end else begin
      cnt_rays <= 3'd0;
      cnt_hits <= 3'd0;
      cnt_records <= 3'd0;
      cnt_hold <= 1'b0;
      cnt_full_packet <= 1'b0;
      cnt_partial_packet <= 1'b0;
      cnt_entries <= 3'd0;
      cnt_stall <= 1'b0;
    end
    if (!core_rst_n) begin
      for (int i = 0; i < 8; i++)
        totals[i] = 0;
    end else begin
      totals[0] += longint'(cnt_records);
      totals[1] += longint'(cnt_rays);
      totals[2] += longint'(cnt_hits);
      totals[3] += longint'(cnt_full_packet);
      totals[4] += longint'(cnt_partial_packet);
      totals[5] += longint'(cnt_entries);
      totals[6] += longint'(cnt_hold);
      totals[7] += longint'(cnt_stall);
    end
  end

  task automatic expect_config(input logic split, input logic [23:0] exponent, input logic [6:0] age);
    if (cfg_split_types !== split || {cfg_exp_z, cfg_exp_y, cfg_exp_x} !== exponent || cfg_age_limit !== age) begin
      $error("core configuration %0d %06h %0d, expected %0d %06h %0d", cfg_split_types,
             {cfg_exp_z, cfg_exp_y, cfg_exp_x}, cfg_age_limit, split, exponent, age);
      errors++;
    end
  endtask

  task automatic snapshot_and_check(input bit exact);
    logic [31:0] value [8];
    logic [31:0] status;
    ring_write(8'h04, 32'h4);
    wait_idle(40);
    ring_read(8'h05, status);
    if (!status[4]) begin
      $error("snapshot done not set, status %02h", status);
      errors++;
    end
    for (int i = 0; i < 8; i++)
      ring_read(8'(8'h10 + i), value[i]);
    if (value[0] != value[1] + value[2]) begin
      $error("snapshot not taken on one edge: records %0d rays %0d hits %0d", value[0], value[1], value[2]);
      errors++;
    end
    if (exact) begin
      for (int i = 0; i < 8; i++) begin
        if (value[i] != 32'(totals[i])) begin
          $error("counter %0d reads %0d, expected %0d", i, value[i], totals[i]);
          errors++;
        end
      end
    end
  endtask

  // CONFIGURATION GUARD
  // While armed, the core may hold only the configuration from before the
  // ring reset or the one of the cut apply. Anything else came without a command.
  bit          guard_armed = 1'b0;
  logic [30:0] guard_before;
  logic [30:0] guard_cut;

  always @(posedge core_clk) begin
    logic [30:0] now;
    now = {cfg_split_types, cfg_exp_z, cfg_exp_y, cfg_exp_x, cfg_age_limit};
    if (guard_armed && now !== guard_before && now !== guard_cut) begin
      $error("core configuration %08h taken before the command, allowed %08h or %08h", now, guard_before,
             guard_cut);
      errors++;
      guard_armed = 1'b0;
    end
  end

  // SEQUENCE
  logic [31:0] data;

  initial begin
    ring_idle(6);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ring_idle(4);

    // reset values
    expect_read(8'h00, 32'h5253_5501);
    expect_read(8'h01, 32'h0000_0001);
    expect_read(8'h02, 32'h0008_0808);
    expect_read(8'h03, 32'h0000_007f);
    expect_read(8'h04, 32'h0000_0000);
    expect_read(8'h05, 32'h0000_0000);
    expect_read(8'h06, 32'h0000_0000);
    expect_read(8'h10, 32'h0000_0000);
    expect_config(1'b1, 24'h08_0808, 7'd127);

    // frames for other nodes pass unchanged
    ring_beat(1'b1, 1'b1, {2'b01, 6'd0, 8'd3, 8'd0, 8'h01});
    ring_beat(1'b1, 1'b0, 32'h0);
    ring_beat(1'b1, 1'b1, {2'b10, 6'd5, 8'd1, 8'd7, 8'h00});
    ring_beat(1'b1, 1'b0, 32'h1234_5678);
    ring_beat(1'b1, 1'b0, 32'h8765_4321);
    ring_beat(1'b1, 1'b1, {2'b00, 6'd0, 8'd0, 8'd0, 8'h01});
    ring_beat(1'b1, 1'b0, 32'h0);
    ring_beat(1'b1, 1'b1, {2'b11, 6'd0, 8'd0, 8'd0, 8'h01});
    ring_beat(1'b1, 1'b0, 32'h0);
    ring_idle(2);
    expect_read(8'h01, 32'h0000_0001);

    // addressed header without its data beat
    ring_beat(1'b1, 1'b1, {2'b01, 6'd0, 8'd0, 8'd0, 8'h03});
    ring_beat(1'b0, 1'b0, 32'h0);
    ring_beat(1'b1, 1'b0, 32'h0000_0011);
    ring_beat(1'b1, 1'b1, {2'b01, 6'd0, 8'd0, 8'd0, 8'h03});
    ring_beat(1'b1, 1'b1, {2'b00, 6'd0, 8'd0, 8'd0, 8'h03});
    ring_beat(1'b1, 1'b0, 32'h0000_0012);
    ring_idle(2);
    expect_read(8'h03, 32'h0000_007f);

    // shadow writes stay in the ring until an apply
    ring_write(8'h01, 32'hffff_fffe);
    ring_write(8'h02, 32'hff12_fc05);
    ring_write(8'h03, 32'hffff_ff85);
    ring_write(8'h05, 32'hffff_ffff);
    ring_write(8'h00, 32'h0);
    expect_read(8'h01, 32'h0000_0000);
    expect_read(8'h02, 32'h0012_fc05);
    expect_read(8'h03, 32'h0000_0005);
    expect_read(8'h00, 32'h5253_5501);
    expect_read(8'h05, 32'h0000_0000);
    repeat (20) @(posedge core_clk);
    expect_config(1'b1, 24'h08_0808, 7'd127);

    // apply
    ring_write(8'h04, 32'h1);
    ring_read(8'h05, data);
    if (!data[0]) begin
      $error("transfer busy not set after apply");
      errors++;
    end
    wait_idle(40);
    expect_config(1'b0, 24'h12_fc05, 7'd5);
    if (flush_pulses != 0) begin
      $error("flush pulse on apply");
      errors++;
    end

    // flush alone, then apply and flush merged behind a busy transfer
    ring_write(8'h02, 32'h0001_0203);
    ring_write_back_to_back(8'h04, 32'h2);
    ring_write_back_to_back(8'h04, 32'h1);
    ring_read(8'h05, data);
    if (data[1:0] != 2'b11) begin
      $error("transfer not pending, status %02h", data);
      errors++;
    end
    ring_write(8'h04, 32'h2);
    wait_idle(40);
    expect_config(1'b0, 24'h01_0203, 7'd5);
    if (flush_pulses != 2) begin
      $error("%0d flush pulses, expected 2", flush_pulses);
      errors++;
    end

    // snapshots, quiet and during counting
    counting = 1'b1;
    repeat (500) @(posedge core_clk);
    counting = 1'b0;
    repeat (10) @(posedge core_clk);
    snapshot_and_check(1'b1);
    counting = 1'b1;
    snapshot_and_check(1'b0);
    ring_write_back_to_back(8'h04, 32'h4);
    ring_write_back_to_back(8'h04, 32'h4);
    ring_read(8'h05, data);
    // done may be set again by the first snapshot completing after the second command
    if (data[3:2] != 2'b11) begin
      $error("snapshot not pending, status %02h", data);
      errors++;
    end
    wait_idle(60);
    counting = 1'b0;

    // ring reset alone: shadows and counters back, core keeps its configuration
    ring_write(8'h04, 32'h1);
    ring_idle(1);
    ring_rst_n = 1'b0;
    ring_idle(4);
    ring_rst_n = 1'b1;
    ring_idle(4);
    expect_read(8'h02, 32'h0008_0808);
    expect_read(8'h10, 32'h0000_0000);
    expect_read(8'h05, 32'h0000_0000);
    wait_idle(40);
    expect_config(1'b0, 24'h01_0203, 7'd5);
    ring_write(8'h04, 32'h1);
    wait_idle(40);
    expect_config(1'b1, 24'h08_0808, 7'd127);

    // ring reset in each ring cycle of an apply, then new shadows and an apply
    for (int d = 0; d < 12; d++) begin
      logic [23:0] cut_exponent;
      logic [23:0] next_exponent;
      cut_exponent = {8'(d), 8'h21, 8'h31};
      next_exponent = {8'(d), 8'h42, 8'h52};
      guard_before = {cfg_split_types, cfg_exp_z, cfg_exp_y, cfg_exp_x, cfg_age_limit};
      guard_cut = {1'b0, cut_exponent, 7'(d + 1)};
      guard_armed = 1'b1;
      ring_write(8'h01, 32'h0);
      ring_write(8'h02, {8'd0, cut_exponent});
      ring_write(8'h03, 32'(d + 1));

      // odd cycles also leave a second apply pending behind the busy transfer
      ring_write_back_to_back(8'h04, 32'h1);
      if (d % 2 == 1)
        ring_write_back_to_back(8'h04, 32'h1);
      ring_idle(d);
      ring_rst_n = 1'b0;
      ring_idle(4);
      ring_rst_n = 1'b1;
      ring_idle(4);
      expect_read(8'h05, 32'h0000_0000);
      ring_write(8'h01, 32'h1);
      ring_write(8'h02, {8'd0, next_exponent});
      ring_write(8'h03, 32'(d + 64));
      ring_idle(20);
      expect_read(8'h05, 32'h0000_0000);

      // from the command's data beat on, the new values are allowed
      ring_beat(1'b1, 1'b1, {2'b01, 6'd0, 8'd0, 8'd0, 8'h04});
      ring_beat(1'b1, 1'b0, 32'h1);
      guard_armed = 1'b0;
      ring_idle(1);
      wait_idle(40);
      expect_config(1'b1, next_exponent, 7'(d + 64));
    end
    ring_write(8'h03, 32'h7f);

    // core reset alone in the middle of an apply: the ring completes, the apply is lost
    ring_write(8'h02, 32'h0004_0404);
    ring_write(8'h04, 32'h1);
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_idle(40);
    expect_config(1'b1, 24'h08_0808, 7'd127);
    ring_write(8'h04, 32'h1);
    wait_idle(40);
    expect_config(1'b1, 24'h04_0404, 7'd127);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    expect_config(1'b1, 24'h08_0808, 7'd127);
    snapshot_and_check(1'b1);

    // POWER UP FROM GARBAGE
    // Both resets at their minimum lengths. The ring side holds a request and
    // transfer data from its power-up state until its reset acts at the third
    // ring edge, as through the top's synchroniser. In the second pass the
    // request rises only after the core has left reset.
    ring_write(8'h02, 32'h0004_0404);
    ring_write(8'h04, 32'h1);
    wait_idle(40);
    for (int late = 0; late < 2; late++) begin
      int flushes_before;
      flushes_before = flush_pulses;
      @(negedge core_clk);
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      force dut.transfer_req = (late == 0);
      force dut.transfer_data = {2'b11, 1'b0, 24'h5a_c3e1, 7'd9};
      force dut.snapshot_req = 1'b1;
      fork
        begin
          repeat (6) @(negedge core_clk);
          core_rst_n = 1'b1;
          if (late == 1) begin
            repeat (2) @(negedge core_clk);
            force dut.transfer_req = 1'b1;
          end
        end
        begin
          repeat (3) @(posedge ring_clk);
          #1ns;
          release dut.transfer_req;
          release dut.transfer_data;
          release dut.snapshot_req;
          @(posedge ring_clk);
          ring_idle(1);
          ring_rst_n = 1'b1;
        end
      join
      ring_idle(4);
      expect_config(1'b1, 24'h08_0808, 7'd127);
      expect_read(8'h05, 32'h0000_0000);
      expect_read(8'h10, 32'h0000_0000);
      repeat (40) @(posedge core_clk);
      expect_config(1'b1, 24'h08_0808, 7'd127);
      if (flush_pulses != flushes_before) begin
        $error("flush from the power-up state");
        errors++;
      end
      ring_write(8'h02, 32'(32'h0006_0606 + late));
      ring_write(8'h04, 32'h1);
      wait_idle(40);
      expect_config(1'b1, 24'(24'h06_0606 + late), 7'd127);
    end

    ring_idle(4);
    $display("ring: %0d reads, %0d flush pulses, %0d errors", reads_seen, flush_pulses, errors);
    if (errors == 0)
      $display("PASS tb_rsu_ring");
    else
      $fatal(1, "FAIL tb_rsu_ring");
    $finish;
  end

endmodule
