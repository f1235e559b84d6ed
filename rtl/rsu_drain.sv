// Drain: cycle counter, claims for two read channels, packet buffers and the packet output.
module rsu_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic [11:0]  cycle,              // epoch in 11:4

  // offers and claims, bank b in bit b or field b
  input  logic [7:0]   offer_valid,
  input  logic [7:0]   offer_full,
  output logic [7:0]   claim,
  output logic         claim_channel,
  output logic         claim_buffer,
  input  logic [39:0]  claim_count,
  input  logic [7:0]   claim_type,
  input  logic [31:0]  claim_bin,

  // read data
  input  logic [7:0]   read_valid,
  input  logic [7:0]   read_channel,
  input  logic [7:0]   read_buffer,
  input  logic [23:0]  read_word,
  input  logic [511:0] read_data,

  // packet output
  input  logic         pkt_ready,
  output logic         pkt_valid,
  output logic [127:0] pkt_data,
  output logic [15:0]  pkt_header,
  output logic         pkt_last,

  // counter increments
  output logic         cnt_full_packet,
  output logic         cnt_partial_packet,
  output logic [2:0]   cnt_entries,
  output logic         cnt_stall
);

  // CYCLE COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 12'd1;
    end
  end

  // BUFFER STATE
  // Buffer {c, k} is buffer k of channel c.
  logic [3:0] buffer_busy;
  logic [3:0] buffer_ready;              // enough words to start without overtaking the read
  logic [3:0] release_buffer;

  // CHANNEL STATE
  logic [1:0] channel_free;
  logic [2:0] channel_wait [2];          // cycles until the channel may claim again
  logic [1:0] channel_count_pending;     // claimed a partial bin, count not yet known
  logic [1:0] channel_capture;           // header is taken from the bank at the next edge
  logic [2:0] channel_bank [2];
  logic [1:0] channel_next_buffer;
  logic [1:0] channel_buffer;            // buffer of the last claim

  for (genvar c = 0; c < 2; c++) begin : g_free
    assign channel_free[c] = (channel_wait[c] == '0) & ~channel_count_pending[c] & ~channel_capture[c]
                           & ~buffer_busy[{1'(c), channel_next_buffer[c]}];
  end

  // CLAIM CHOICE
  // One claim a cycle, round robin over banks. An offer seen in the claim's
  // own cycle is stale and is skipped.
  logic       claim_valid;
  logic [7:0] available;
  logic [7:0] available_rotated;
  logic [2:0] bank_pointer;
  logic       bank_found;
  logic [2:0] bank_choice;
  logic       channel_preferred;
  logic       channel_choice;
  logic       claim_take;

  assign available         = offer_valid & ~claim;
  assign available_rotated = (available >> bank_pointer) | (available << (4'd8 - {1'b0, bank_pointer}));

  always_comb begin
    bank_found  = 1'b0;
    bank_choice = '0;
    for (int step = 7; step >= 0; step--) begin
      if (available_rotated[step]) begin
        bank_found  = 1'b1;
        bank_choice = bank_pointer + 3'(step);
      end
    end
  end

  assign channel_choice = channel_free[channel_preferred] ? channel_preferred : ~channel_preferred;
  assign claim_take     = bank_found & (|channel_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim             <= '0;
      claim_valid       <= 1'b0;
      bank_pointer      <= '0;
      channel_preferred <= 1'b0;
    end else begin
      claim       <= claim_take ? (8'd1 << bank_choice) : 8'd0;
      claim_valid <= claim_take;
      if (claim_take) begin
        bank_pointer      <= bank_choice + 3'd1;
        channel_preferred <= ~channel_choice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim_take) begin
      claim_channel <= channel_choice;
      claim_buffer  <= channel_next_buffer[channel_choice];
    end
  end

  // CLAIM HEADER
  // The bank registers count, type and bin at the claim edge. They are taken
  // one edge later, and the channel may then claim again so that its next
  // read follows the last one of this packet.
  logic [4:0] header_count [2];
  logic       header_type [2];
  logic [3:0] header_bin [2];
  logic [2:0] header_words_minus_one [2];

  for (genvar c = 0; c < 2; c++) begin : g_channel
    always_comb begin
      header_count[c] = claim_count[5*channel_bank[c] +: 5];
      header_type[c]  = claim_type[channel_bank[c]];
      header_bin[c]   = claim_bin[4*channel_bank[c] +: 4];
      header_words_minus_one[c] = 3'((header_count[c] - 5'd1) >> 1);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        channel_wait[c]          <= '0;
        channel_count_pending[c] <= 1'b0;
        channel_capture[c]       <= 1'b0;
        channel_next_buffer[c]   <= 1'b0;
      end else begin
        channel_capture[c] <= claim_valid & (claim_channel == 1'(c));
        if (claim_take && channel_choice == 1'(c)) begin
          channel_next_buffer[c]   <= ~channel_next_buffer[c];
          channel_count_pending[c] <= ~offer_full[bank_choice];
          channel_wait[c]          <= offer_full[bank_choice] ? 3'd7 : 3'd0;
        end else if (channel_capture[c] && channel_count_pending[c]) begin
          channel_count_pending[c] <= 1'b0;
          channel_wait[c]          <= (header_words_minus_one[c] > 3'd2) ? header_words_minus_one[c] - 3'd2 : 3'd0;
        end else if (channel_wait[c] != '0) begin
          channel_wait[c] <= channel_wait[c] - 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (claim_take && channel_choice == 1'(c)) begin
        channel_bank[c]   <= bank_choice;
        channel_buffer[c] <= channel_next_buffer[c];
      end
    end

    packet_size_ok : assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      channel_capture[c] |-> (header_count[c] >= 5'd1 && header_count[c] <= 5'd16)
    );
  end

  // ORDER QUEUE
  // Buffers in claim order. At most four packets are open, one per buffer.
  logic [1:0] queue [4];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_size;
  logic       queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_size  <= '0;
    end else begin
      if (claim_take) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_size <= queue_size + {2'b0, claim_take} - {2'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (claim_take) begin
      queue[queue_write] <= {channel_choice, channel_next_buffer[channel_choice]};
    end
  end

  // READ DATA SELECT
  logic [1:0]  in_valid;
  logic [63:0] in_data [2];
  logic        in_buffer [2];
  logic [2:0]  in_word [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      in_valid[c]  = 1'b0;
      in_data[c]   = '0;
      in_buffer[c] = 1'b0;
      in_word[c]   = '0;
      for (int b = 0; b < 8; b++) begin
        if (read_valid[b] && read_channel[b] == 1'(c)) begin
          in_valid[c]  = 1'b1;
          in_data[c]   = in_data[c] | read_data[64*b +: 64];
          in_buffer[c] = in_buffer[c] | read_buffer[b];
          in_word[c]   = in_word[c] | read_word[3*b +: 3];
        end
      end
    end
  end

  // PACKET BUFFERS
  logic [63:0] buffer_word [4][8];
  logic [15:0] buffer_header [4];
  logic [2:0]  buffer_start_word [4];    // word whose arrival lets the output start
  logic [1:0]  buffer_last_beat [4];
  logic [2:0]  buffer_last_entries [4];  // entries in the last beat, 1 to 4

  for (genvar k = 0; k < 4; k++) begin : g_buffer
    localparam logic CHANNEL = 1'(k / 2);
    localparam logic INDEX   = 1'(k % 2);

    logic       write;
    logic       capture;
    logic       allocate;
    logic [4:0] count;
    logic [2:0] words_minus_one;

    assign write    = in_valid[CHANNEL] & (in_buffer[CHANNEL] == INDEX);
    assign capture  = channel_capture[CHANNEL] & (channel_buffer[CHANNEL] == INDEX);
    assign allocate = claim_take & (channel_choice == CHANNEL) & (channel_next_buffer[CHANNEL] == INDEX);
    assign count    = header_count[CHANNEL];
    assign words_minus_one = header_words_minus_one[CHANNEL];

    // header fields
    always_ff @(posedge clk) begin
      if (capture) begin
        buffer_header[k]       <= {header_type[CHANNEL], channel_bank[CHANNEL], header_bin[CHANNEL],
                                   4'(count - 5'd1), ~count[4], 3'b000};
        buffer_start_word[k]   <= 3'(({1'b0, words_minus_one} + 4'd1) >> 1);
        buffer_last_beat[k]    <= 2'((count - 5'd1) >> 2);
        buffer_last_entries[k] <= {1'b0, count[1:0]} + {count[1:0] == 2'd0, 2'b00};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_busy[k]  <= 1'b0;
        buffer_ready[k] <= 1'b0;
      end else if (allocate) begin
        buffer_busy[k]  <= 1'b1;
        buffer_ready[k] <= 1'b0;
      end else begin
        if (write && in_word[CHANNEL] == buffer_start_word[k]) begin
          buffer_ready[k] <= 1'b1;
        end
        if (release_buffer[k]) begin
          buffer_busy[k] <= 1'b0;
        end
      end
    end

    // words
    for (genvar w = 0; w < 8; w++) begin : g_word
      logic        word_clk;
      logic [63:0] data;

      rsu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write & (in_word[CHANNEL] == 3'(w))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        data <= in_data[CHANNEL];
      end

      assign buffer_word[k][w] = data;
    end
  end

  // OUTPUT STAGE
  // The next beat is formed from registers only, so that pkt_ready, which
  // arrives late in the cycle, only has to enable the output registers.
  logic [1:0]   head;
  logic [3:0]   head_onehot;
  logic [1:0]   beat;
  logic [3:0]   beat_onehot;
  logic         started;
  logic         next_valid;
  logic         next_last;
  logic [127:0] next_data;
  logic [15:0]  next_header;
  logic [2:0]   next_entries;
  logic [3:0]   next_keep;
  logic         advance;
  logic         load;
  logic         output_clk;
  logic [2:0]   out_entries;

  assign head        = queue[queue_read];
  assign head_onehot = 4'd1 << head;
  assign beat_onehot = 4'd1 << beat;

  always_comb begin
    next_data    = '0;
    next_header  = '0;
    next_last    = 1'b0;
    next_entries = '0;
    next_valid   = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (head_onehot[k]) begin
        next_header  = next_header | buffer_header[k];
        next_last    = next_last | (buffer_last_beat[k] == beat);
        next_valid   = next_valid | started | buffer_ready[k];
        next_entries = next_entries | ((buffer_last_beat[k] == beat) ? buffer_last_entries[k] : 3'd4);
      end
      for (int j = 0; j < 4; j++) begin
        if (head_onehot[k] && beat_onehot[j]) begin
          next_data = next_data | {buffer_word[k][2*j + 1], buffer_word[k][2*j]};
        end
      end
    end
    next_valid = next_valid & (queue_size != '0);
    for (int e = 0; e < 4; e++) begin
      next_keep[e] = 3'(e) < next_entries;
    end
    for (int e = 0; e < 4; e++) begin
      next_data[32*e +: 32] = next_data[32*e +: 32] & {32{next_keep[e]}};
    end
  end

  assign advance        = ~pkt_valid | pkt_ready;
  assign load           = advance & next_valid;
  assign queue_pop      = load & next_last;
  assign release_buffer = {4{queue_pop}} & head_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
      beat      <= '0;
      started   <= 1'b0;
    end else begin
      if (advance) begin
        pkt_valid <= next_valid;
      end
      if (load) begin
        beat    <= next_last ? 2'd0 : beat + 2'd1;
        started <= ~next_last;
      end
    end
  end

  // Data, header and last are zero whenever pkt_valid is low. They are also
  // cleared in reset, because they hold no defined value after power-up.
  logic output_enable;
  logic output_keep;

  assign output_enable = ~rst_n | (advance & (next_valid | pkt_valid));
  assign output_keep   = rst_n & next_valid;

  rsu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    pkt_data    <= output_keep ? next_data : '0;
    pkt_header  <= output_keep ? next_header : '0;
    pkt_last    <= output_keep & next_last;
    out_entries <= output_keep ? next_entries : '0;
  end

  // COUNTER INCREMENTS
  logic taken;

  assign taken = pkt_valid & pkt_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_full_packet    <= 1'b0;
      cnt_partial_packet <= 1'b0;
      cnt_entries        <= '0;
      cnt_stall          <= 1'b0;
    end else begin
      cnt_full_packet    <= taken & pkt_last & ~pkt_header[3];
      cnt_partial_packet <= taken & pkt_last & pkt_header[3];
      cnt_entries        <= taken ? out_entries : 3'd0;
      cnt_stall          <= pkt_valid & ~pkt_ready;
    end
  end

  // CHECKS
  one_claim : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) (claim & (claim - 8'd1)) == 8'd0
  );

  queue_bound : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) queue_size <= 3'd4
  );

endmodule
