// Ray sorting unit top level.
module rsu (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [511:0] rec_data,
  output logic         pkt_valid,
  input  logic         pkt_ready,
  output logic [127:0] pkt_data,
  output logic [15:0]  pkt_header,
  output logic         pkt_last,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_sof,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_sof,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,       // unread, chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // RESETS
  // Each unit gets its own pipeline register after the synchroniser. The
  // output enable falls on the same edge as these registers, one edge before
  // any unit acts on the reset, and rises one edge after all are released.
  logic       core_reset_sync_n;
  logic       input_rst_n;
  logic [3:0] lane_rst_n;
  logic [7:0] bank_rst_n;
  logic       drain_rst_n;
  logic       ring_core_rst_n;
  logic       ring_domain_rst_n;
  logic       output_enable;

  rsu_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_sync_n)
  );

  always_ff @(posedge core_clk) begin
    input_rst_n     <= core_reset_sync_n;
    lane_rst_n      <= {4{core_reset_sync_n}};
    bank_rst_n      <= {8{core_reset_sync_n}};
    drain_rst_n     <= core_reset_sync_n;
    ring_core_rst_n <= core_reset_sync_n;
  end

  always_ff @(posedge core_clk) begin
    output_enable <= core_reset_sync_n & input_rst_n & (&lane_rst_n) & (&bank_rst_n) & drain_rst_n
                   & ring_core_rst_n;
  end

  rsu_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_domain_rst_n)
  );

  // CONFIGURATION RING
  logic       cfg_split_types;
  logic [7:0] cfg_exp_x;
  logic [7:0] cfg_exp_y;
  logic [7:0] cfg_exp_z;
  logic [6:0] cfg_age_limit;
  logic       flush_request;
  logic [2:0] cnt_records;
  logic [2:0] cnt_rays;
  logic [2:0] cnt_hits;
  logic       cnt_hold;
  logic       cnt_full_packet;
  logic       cnt_partial_packet;
  logic [2:0] cnt_entries;
  logic       cnt_stall;

  rsu_ring u_ring (
    .core_clk           (core_clk),
    .core_rst_n         (ring_core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_domain_rst_n),
    .scan_en            (scan_en),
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

  // INPUT
  logic         rec_ready_int;
  logic         hold;
  logic [3:0]   lane_skid_next;
  logic [3:0]   lane_empty;
  logic [7:0]   bank_idle;
  logic [3:0]   lane_valid;
  logic [3:0]   lane_type;
  logic [11:0]  lane_signs;
  logic [95:0]  lane_ray_id;
  logic [383:0] lane_origin;
  logic [7:0]   lane_exp_x;
  logic [7:0]   lane_exp_y;
  logic [7:0]   lane_exp_z;
  logic         lane_split_types;
  logic         flush_mark;

  rsu_input u_input (
    .clk              (core_clk),
    .rst_n            (input_rst_n),
    .scan_en          (scan_en),
    .rec_valid        (rec_valid & output_enable),
    .rec_data         (rec_data),
    .lane_skid_next   (lane_skid_next),
    .lane_empty       (lane_empty),
    .bank_idle        (bank_idle),
    .flush_request    (flush_request),
    .cfg_exp_x        (cfg_exp_x),
    .cfg_exp_y        (cfg_exp_y),
    .cfg_exp_z        (cfg_exp_z),
    .cfg_split_types  (cfg_split_types),
    .rec_ready_int    (rec_ready_int),
    .hold             (hold),
    .lane_valid       (lane_valid),
    .lane_type        (lane_type),
    .lane_signs       (lane_signs),
    .lane_ray_id      (lane_ray_id),
    .lane_origin      (lane_origin),
    .lane_exp_x       (lane_exp_x),
    .lane_exp_y       (lane_exp_y),
    .lane_exp_z       (lane_exp_z),
    .lane_split_types (lane_split_types),
    .flush_mark       (flush_mark),
    .cnt_records      (cnt_records),
    .cnt_rays         (cnt_rays),
    .cnt_hits         (cnt_hits),
    .cnt_hold         (cnt_hold)
  );

  // KEY LANES
  logic [3:0]  xbar_valid;
  logic [2:0]  xbar_bank [4];
  logic [3:0]  xbar_bin [4];
  logic [3:0]  xbar_type;
  logic [31:0] xbar_entry [4];
  logic [3:0]  bank_credit [8];    // bank b, lane l in bit l

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [7:0] credit_return;

    for (genvar b = 0; b < 8; b++) begin : g_credit
      assign credit_return[b] = bank_credit[b][l];
    end

    rsu_key_lane u_key_lane (
      .clk             (core_clk),
      .rst_n           (lane_rst_n[l]),
      .scan_en         (scan_en),
      .hold            (hold),
      .in_valid        (lane_valid[l]),
      .in_type         (lane_type[l]),
      .in_signs        (lane_signs[3*l +: 3]),
      .in_ray_id       (lane_ray_id[24*l +: 24]),
      .in_origin       (lane_origin[96*l +: 96]),
      .in_exp_x        (lane_exp_x),
      .in_exp_y        (lane_exp_y),
      .in_exp_z        (lane_exp_z),
      .in_split_types  (lane_split_types),
      .credit_return   (credit_return),
      .skid_next       (lane_skid_next[l]),
      .empty           (lane_empty[l]),
      .xbar_valid      (xbar_valid[l]),
      .xbar_bank       (xbar_bank[l]),
      .xbar_bin        (xbar_bin[l]),
      .xbar_type       (xbar_type[l]),
      .xbar_entry      (xbar_entry[l])
    );
  end

  // CROSSBAR
  logic [15:0]  xbar_bins;
  logic [127:0] xbar_entries;

  assign xbar_bins    = {xbar_bin[3], xbar_bin[2], xbar_bin[1], xbar_bin[0]};
  assign xbar_entries = {xbar_entry[3], xbar_entry[2], xbar_entry[1], xbar_entry[0]};

  // BANKS
  logic [11:0]  cycle;
  logic [7:0]   offer_valid;
  logic [7:0]   offer_full;
  logic [7:0]   claim;
  logic         claim_channel;
  logic         claim_buffer;
  logic [39:0]  claim_count;
  logic [7:0]   claim_type;
  logic [31:0]  claim_bin;
  logic [7:0]   read_valid;
  logic [7:0]   read_channel;
  logic [7:0]   read_buffer;
  logic [23:0]  read_word;
  logic [511:0] read_data;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [3:0] write_valid;

    for (genvar l = 0; l < 4; l++) begin : g_write
      assign write_valid[l] = xbar_valid[l] & (xbar_bank[l] == 3'(b));
    end

    rsu_bank u_bank (
      .clk           (core_clk),
      .rst_n         (bank_rst_n[b]),
      .scan_en       (scan_en),
      .wr_valid      (write_valid),
      .wr_bin        (xbar_bins),
      .wr_type       (xbar_type),
      .wr_entry      (xbar_entries),
      .credit_return (bank_credit[b]),
      .idle          (bank_idle[b]),
      .flush_mark    (flush_mark),
      .cfg_age_limit (cfg_age_limit),
      .cycle         (cycle),
      .offer_valid   (offer_valid[b]),
      .offer_full    (offer_full[b]),
      .claim         (claim[b]),
      .claim_channel (claim_channel),
      .claim_buffer  (claim_buffer),
      .claim_count   (claim_count[5*b +: 5]),
      .claim_type    (claim_type[b]),
      .claim_bin     (claim_bin[4*b +: 4]),
      .read_valid    (read_valid[b]),
      .read_channel  (read_channel[b]),
      .read_buffer   (read_buffer[b]),
      .read_word     (read_word[3*b +: 3]),
      .read_data     (read_data[64*b +: 64])
    );
  end

  // DRAIN
  logic         drain_valid;
  logic [127:0] drain_data;
  logic [15:0]  drain_header;
  logic         drain_last;

  rsu_drain u_drain (
    .clk                (core_clk),
    .rst_n              (drain_rst_n),
    .scan_en            (scan_en),
    .cycle              (cycle),
    .offer_valid        (offer_valid),
    .offer_full         (offer_full),
    .claim              (claim),
    .claim_channel      (claim_channel),
    .claim_buffer       (claim_buffer),
    .claim_count        (claim_count),
    .claim_type         (claim_type),
    .claim_bin          (claim_bin),
    .read_valid         (read_valid),
    .read_channel       (read_channel),
    .read_buffer        (read_buffer),
    .read_word          (read_word),
    .read_data          (read_data),
    .pkt_ready          (pkt_ready & output_enable),
    .pkt_valid          (drain_valid),
    .pkt_data           (drain_data),
    .pkt_header         (drain_header),
    .pkt_last           (drain_last),
    .cnt_full_packet    (cnt_full_packet),
    .cnt_partial_packet (cnt_partial_packet),
    .cnt_entries        (cnt_entries),
    .cnt_stall          (cnt_stall)
  );

  // PORTS
  // The enable also clears data, header and last, which stay zero while
  // pkt_valid is low even in the cycle before the drain sees its reset.
  assign rec_ready  = rec_ready_int & output_enable;
  assign pkt_valid  = drain_valid & output_enable;
  assign pkt_data   = drain_data & {128{output_enable}};
  assign pkt_header = drain_header & {16{output_enable}};
  assign pkt_last   = drain_last & output_enable;
  assign scan_out   = '0;

endmodule
