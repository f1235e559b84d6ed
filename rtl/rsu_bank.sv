// One bank of sixteen bins: lane FIFOs, allocation, age check, offer and SRAM sequencing.
module rsu_bank #(
  parameter int FIFO_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // crossbar
  input  logic [3:0]   wr_valid,
  input  logic [15:0]  wr_bin,
  input  logic [3:0]   wr_type,
  input  logic [127:0] wr_entry,
  output logic [3:0]   credit_return,
  output logic         idle,

  // control
  input  logic         flush_mark,
  input  logic [6:0]   cfg_age_limit,
  input  logic [11:0]  cycle,           // epoch in 11:4, age-check bin in 3:0

  // offer and claim
  output logic         offer_valid,
  output logic         offer_full,
  input  logic         claim,
  input  logic         claim_channel,
  input  logic         claim_buffer,
  output logic [4:0]   claim_count,
  output logic         claim_type,
  output logic [3:0]   claim_bin,

  // read data
  output logic         read_valid,
  output logic         read_channel,
  output logic         read_buffer,
  output logic [2:0]   read_word,
  output logic [63:0]  read_data
);

  localparam int LANES = 4;
  localparam int BINS  = 16;

  // LANE FIFOS
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0] head_type;
  logic [3:0]       head_bin [LANES];
  logic [31:0]      head_entry [LANES];
  logic [LANES-1:0] fifo_empty_next;
  logic [LANES-1:0] pop;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [36:0] head_data;

    rsu_fifo #(
      .DEPTH (FIFO_DEPTH),
      .WIDTH (37)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (wr_valid[l]),
      .push_data  ({wr_type[l], wr_bin[4*l +: 4], wr_entry[32*l +: 32]}),
      .pop        (pop[l]),
      .head_valid (head_valid[l]),
      .head_data  (head_data),
      .empty_next (fifo_empty_next[l])
    );

    assign head_type[l]  = head_data[36];
    assign head_bin[l]   = head_data[35:32];
    assign head_entry[l] = head_data[31:0];
  end

  // BIN STATE
  logic [4:0]      count [BINS];
  logic [BINS-1:0] bin_type;
  logic [BINS-1:0] aged;
  logic [BINS-1:0] old;            // bin has waited 128 epochs or more
  logic [BINS-1:0] closed;
  logic [7:0]      stamp [BINS];
  logic [BINS-1:0] full;
  logic [BINS-1:0] nonempty;

  for (genvar j = 0; j < BINS; j++) begin : g_flags
    assign full[j]     = count[j][4];
    assign nonempty[j] = |count[j];
  end

  // CLAIM TARGET
  logic            candidate_valid;
  logic [3:0]      candidate_bin;
  logic [BINS-1:0] candidate_onehot;
  logic [BINS-1:0] claim_hit;

  assign claim_hit = {BINS{claim}} & candidate_onehot;

  // HEAD LOOKUP
  // Each lane looks up its own head's bin in parallel so that only the grant
  // select remains after the arbiter.
  logic [BINS-1:0]  blocked;
  logic [BINS-1:0]  head_onehot [LANES];
  logic [4:0]       lane_count [LANES];
  logic [4:0]       lane_count_next [LANES];
  logic [LANES-1:0] lane_blocked;
  logic [LANES-1:0] lane_mismatch;
  logic [LANES-1:0] request;

  assign blocked = full | closed | claim_hit;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      head_onehot[l]     = BINS'(1) << head_bin[l];
      lane_count[l]      = count[head_bin[l]];
      lane_count_next[l] = lane_count[l] + 5'd1;
      lane_blocked[l]    = |(blocked & head_onehot[l]);
      lane_mismatch[l]   = (|lane_count[l]) & (bin_type[head_bin[l]] != head_type[l]);
      request[l]         = head_valid[l] & ~lane_blocked[l];
    end
  end

  // ARBITER
  logic [1:0]       priority_lane;
  logic [LANES-1:0] grant;
  logic [1:0]       grant_index;
  logic [LANES-1:0] allocate_lane;
  logic [LANES-1:0] close_lane;

  always_comb begin
    grant       = '0;
    grant_index = priority_lane;
    for (int step = LANES - 1; step >= 0; step--) begin
      if (request[2'(priority_lane + 2'(step))]) begin
        grant       = '0;
        grant[2'(priority_lane + 2'(step))] = 1'b1;
        grant_index = 2'(priority_lane + 2'(step));
      end
    end
  end

  assign allocate_lane = grant & ~lane_mismatch;
  assign close_lane    = grant & lane_mismatch;
  assign pop           = allocate_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_lane <= '0;
    end else if (|request) begin
      priority_lane <= grant_index + 2'd1;
    end
  end

  // ALLOCATION
  logic [BINS-1:0] allocate_hit;
  logic [BINS-1:0] close_hit;
  logic [4:0]      select_count;
  logic [4:0]      select_count_next;
  logic [3:0]      select_bin;
  logic            select_type;
  logic [31:0]     select_entry;

  always_comb begin
    allocate_hit      = '0;
    close_hit         = '0;
    select_count      = '0;
    select_count_next = '0;
    select_bin        = '0;
    select_type       = 1'b0;
    select_entry      = '0;
    for (int l = 0; l < LANES; l++) begin
      allocate_hit      = allocate_hit | ({BINS{allocate_lane[l]}} & head_onehot[l]);
      close_hit         = close_hit | ({BINS{close_lane[l]}} & head_onehot[l]);
      select_count      = select_count | ({5{grant[l]}} & lane_count[l]);
      select_count_next = select_count_next | ({5{grant[l]}} & lane_count_next[l]);
      select_bin        = select_bin | ({4{grant[l]}} & head_bin[l]);
      select_type       = select_type | (grant[l] & head_type[l]);
      select_entry      = select_entry | ({32{grant[l]}} & head_entry[l]);
    end
  end

  // AGE CHECK
  // The stamp is moved on to the next epoch when the bin's check slot has
  // already passed in the current epoch, so every bin waits at least the full
  // limit before its check can fire. The epoch less the stamp is taken modulo
  // 256, so a bin's check marks it old once that difference reaches 128, which
  // it does before it can wrap, and an old bin has reached every limit.
  logic [7:0]      epoch;
  logic [3:0]      check_bin;
  logic [7:0]      epoch_next;
  logic [7:0]      age_difference;
  logic [BINS-1:0] age_onehot;
  logic            age_nonempty;
  logic            age_reached;
  logic [BINS-1:0] age_set;
  logic [BINS-1:0] old_set;
  logic [BINS-1:0] mark_set;

  // The counter is registered here because it comes from the far side of the
  // die. Every bank sees it one cycle late, which keeps them alike.
  logic [11:0] local_cycle;

  always_ff @(posedge clk) begin
    local_cycle <= cycle;
  end

  assign epoch      = local_cycle[11:4];
  assign check_bin  = local_cycle[3:0];
  assign epoch_next = epoch + 8'd1;

  logic [BINS-1:0] slot_passed;   // bin j's check slot is at or before this cycle

  assign slot_passed = 16'hffff >> (4'd15 - check_bin);

  always_ff @(posedge clk) begin
    age_difference <= epoch - stamp[check_bin];
    age_onehot     <= BINS'(1) << check_bin;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_nonempty <= 1'b0;
    end else begin
      age_nonempty <= nonempty[check_bin];
    end
  end

  assign age_reached = (|cfg_age_limit) & ((age_difference >= {1'b0, cfg_age_limit}) | (|(old & age_onehot)));
  assign age_set     = {BINS{age_nonempty & age_reached}} & age_onehot & nonempty & ~claim_hit;
  assign old_set     = {BINS{age_nonempty & age_difference[7]}} & age_onehot & nonempty & ~claim_hit;
  assign mark_set    = {BINS{flush_mark}} & nonempty & ~claim_hit;

  // BIN STATE UPDATE
  // A claim resets the bin and wins over every other write in its cycle. The
  // arbiter already skips the claimed bin, so the two never meet on count.
  for (genvar j = 0; j < BINS; j++) begin : g_bin
    logic first_entry;
    logic stamp_clk;

    assign first_entry = allocate_hit[j] & ~nonempty[j];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[j]  <= '0;
        aged[j]   <= 1'b0;
        old[j]    <= 1'b0;
        closed[j] <= 1'b0;
      end else if (claim_hit[j]) begin
        count[j]  <= '0;
        aged[j]   <= 1'b0;
        old[j]    <= 1'b0;
        closed[j] <= 1'b0;
      end else begin
        if (allocate_hit[j]) begin
          count[j] <= select_count_next;
        end
        aged[j]   <= aged[j] | age_set[j] | mark_set[j];
        old[j]    <= old[j] | old_set[j];
        closed[j] <= closed[j] | close_hit[j];
      end
    end

    always_ff @(posedge clk) begin
      if (first_entry) begin
        bin_type[j] <= select_type;
      end
    end

    rsu_clock_gate u_stamp_gate (
      .clk         (clk),
      .enable      (first_entry),
      .test_enable (scan_en),
      .gated_clk   (stamp_clk)
    );

    logic [7:0] stamp_value;

    always_ff @(posedge stamp_clk) begin
      stamp_value <= slot_passed[j] ? epoch_next : epoch;
    end

    assign stamp[j] = stamp_value;
  end

  // SRAM WRITE
  // Slot s of bin b is in word 8b + s/2. The entry goes onto both halves and
  // the mask keeps one of them.
  logic        write_enable;
  logic [6:0]  write_address;
  logic        write_high;
  logic [31:0] write_entry;
  logic        write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= |allocate_lane;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {select_bin, select_count[3:1]};
    write_high    <= select_count[0];
  end

  rsu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (|head_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_entry <= select_entry;
  end

  // CANDIDATE
  // A candidate is kept until it is claimed. Its bin can only gain entries
  // until then, so the offer stays valid.
  logic [BINS-1:0] offerable;
  logic [BINS-1:0] offerable_rotated;
  logic [3:0]      search_pointer;
  logic            search_found;
  logic [3:0]      search_bin;

  assign offerable         = full | closed | aged;
  assign offerable_rotated = (offerable >> search_pointer) | (offerable << (5'd16 - {1'b0, search_pointer}));

  always_comb begin
    search_found = 1'b0;
    search_bin   = '0;
    for (int step = BINS - 1; step >= 0; step--) begin
      if (offerable_rotated[step]) begin
        search_found = 1'b1;
        search_bin   = search_pointer + 4'(step);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      search_pointer  <= '0;
    end else if (claim) begin
      candidate_valid <= 1'b0;
    end else if (!candidate_valid && search_found) begin
      candidate_valid <= 1'b1;
      search_pointer  <= search_bin + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!candidate_valid) begin
      candidate_bin    <= search_bin;
      candidate_onehot <= search_found ? (BINS'(1) << search_bin) : '0;
    end
  end

  // SRAM READ SEQUENCE
  // A claim at edge c reads word w at edge c+1+w. The offer is held back
  // until at most one address of the current read is left to issue, so the
  // next claim can land on the edge of the last read and never earlier.
  logic       read_enable;
  logic [6:0] read_address;
  logic [2:0] words_left;
  logic       sequence_channel;
  logic       sequence_buffer;
  logic [4:0] candidate_count;

  assign candidate_count = count[candidate_bin];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else if (claim) begin
      read_enable <= 1'b1;
    end else if (words_left == '0) begin
      read_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      read_address     <= {candidate_bin, 3'd0};
      words_left       <= 3'((candidate_count - 5'd1) >> 1);
      sequence_channel <= claim_channel;
      sequence_buffer  <= claim_buffer;
      claim_count      <= candidate_count;
      claim_type       <= bin_type[candidate_bin];
      claim_bin        <= candidate_bin;
    end else if (read_enable && words_left != '0) begin
      read_address[2:0] <= read_address[2:0] + 3'd1;
      words_left        <= words_left - 3'd1;
    end
  end

  assign offer_valid = candidate_valid & (~read_enable | (words_left <= 3'd1));
  assign offer_full  = |(candidate_onehot & full);

  // SRAM
  logic [63:0] sram_data;

  rsu_sram u_sram (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (sram_data),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata ({write_entry, write_entry}),
    .wmask ({{32{write_high}}, {32{~write_high}}})
  );

  // READ DATA
  logic       fetch_valid;
  logic [2:0] fetch_word;
  logic       fetch_channel;
  logic       fetch_buffer;
  logic       read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
      read_valid  <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_word    <= read_address[2:0];
    fetch_channel <= sequence_channel;
    fetch_buffer  <= sequence_buffer;
    read_word     <= fetch_word;
    read_channel  <= fetch_channel;
    read_buffer   <= fetch_buffer;
  end

  rsu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_data;
  end

  // CREDITS AND IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      idle          <= 1'b1;
    end else begin
      credit_return <= pop;
      idle          <= &fifo_empty_next;
    end
  end

  // CHECKS
  offer_not_empty : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) candidate_valid |-> candidate_count != '0
  );

  claim_on_offer : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) claim |-> candidate_valid
  );

  claim_not_reading : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) claim |-> !(read_enable && words_left != '0)
  );

endmodule
