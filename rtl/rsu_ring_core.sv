// Core half of the ring unit: configuration registers, counters and both handshakes.
module rsu_ring_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         transfer_req,           // ring domain
  input  logic [33:0]  transfer_data,          // ring domain, held
  output logic         transfer_ack,
  input  logic         snapshot_req,           // ring domain
  output logic         snapshot_ack,
  output logic [255:0] snapshot_data,          // held for the ring
  input  logic [2:0]   cnt_records,
  input  logic [2:0]   cnt_rays,
  input  logic [2:0]   cnt_hits,
  input  logic         cnt_hold,
  input  logic         cnt_full_packet,
  input  logic         cnt_partial_packet,
  input  logic [2:0]   cnt_entries,
  input  logic         cnt_stall,
  output logic         cfg_split_types,
  output logic [7:0]   cfg_exp_x,
  output logic [7:0]   cfg_exp_y,
  output logic [7:0]   cfg_exp_z,
  output logic [6:0]   cfg_age_limit,
  output logic         flush_request
);

  // TRANSFER HANDSHAKE
  // transfer_data is {apply, flush, split_types, E_z, E_y, E_x, age limit}
  // The acknowledge is high through the reset and for 12 edges after it, so a
  // request high at release is acknowledged but never seen to rise. At power up
  // the ring reset acts up to 15 ns after the pins fall, later than the core's,
  // and until then the ring can raise a request from its power-up state.
  logic       transfer_req_sync;
  logic       transfer_take;
  logic [3:0] settle_count;
  logic       settled;

  rsu_sync u_transfer_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (transfer_req),
    .sync_out (transfer_req_sync)
  );

  assign settled = &settle_count[3:2];
  assign transfer_take = transfer_req_sync && !transfer_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 4'd0;
      transfer_ack <= 1'b1;
      flush_request <= 1'b0;
    end else begin
      if (!settled)
        settle_count <= settle_count + 4'd1;
      transfer_ack <= transfer_req_sync || !settled;
      flush_request <= transfer_take && transfer_data[32];
    end
  end

  // CONFIGURATION REGISTERS
  logic config_load;
  logic config_clk;

  assign config_load = transfer_take && transfer_data[33];

  rsu_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_split_types <= 1'b1;
      cfg_exp_z <= 8'd8;
      cfg_exp_y <= 8'd8;
      cfg_exp_x <= 8'd8;
      cfg_age_limit <= 7'd127;
    end else begin
      cfg_split_types <= transfer_data[31];
      cfg_exp_z <= transfer_data[30:23];
      cfg_exp_y <= transfer_data[22:15];
      cfg_exp_x <= transfer_data[14:7];
      cfg_age_limit <= transfer_data[6:0];
    end
  end

  // COUNTERS
  // Increments are registered first to keep the adders off the other units' paths
  logic [2:0]  increment [8];
  logic [31:0] counter [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++)
        increment[i] <= 3'd0;
    end else begin
      increment[0] <= cnt_records;
      increment[1] <= cnt_rays;
      increment[2] <= cnt_hits;
      increment[3] <= {2'd0, cnt_full_packet};
      increment[4] <= {2'd0, cnt_partial_packet};
      increment[5] <= cnt_entries;
      increment[6] <= {2'd0, cnt_hold};
      increment[7] <= {2'd0, cnt_stall};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n)
        counter[i] <= 32'd0;
      else
        counter[i] <= counter[i] + {29'd0, increment[i]};
    end
  end

  // SNAPSHOT HANDSHAKE
  // The register changes only at an edge at which the acknowledge rises: the
  // take, on the synchronised request's rising edge, or the first edge of a
  // core reset that finds the acknowledge low, which takes the counters as
  // they are before the reset. Like the transfer's, the acknowledge is then
  // high through the reset and for 12 edges after it, and falls only when the
  // request is low, so a request still high at release is never taken again
  // and the ring copies one snapshot, at least two of its edges after the
  // register last changed.
  logic snapshot_req_sync;
  logic snapshot_take;
  logic snapshot_clk;

  rsu_sync u_snapshot_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (snapshot_req),
    .sync_out (snapshot_req_sync)
  );

  assign snapshot_take = snapshot_req_sync && !snapshot_ack;

  always_ff @(posedge clk) begin
    if (!rst_n)
      snapshot_ack <= 1'b1;
    else
      snapshot_ack <= snapshot_req_sync || !settled;
  end

  rsu_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_take || (!rst_n && !snapshot_ack)),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // Not reset, the ring reads it only after the acknowledge has risen
  always_ff @(posedge snapshot_clk) begin
    for (int i = 0; i < 8; i++)
      snapshot_data[32 * i +: 32] <= counter[i];
  end

endmodule
