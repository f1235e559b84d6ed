// Ring unit: ring node, shadow and status registers, and the crossings to the core.
module rsu_ring (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [31:0] ring_in_data,
  input  logic [2:0]  cnt_records,
  input  logic [2:0]  cnt_rays,
  input  logic [2:0]  cnt_hits,
  input  logic        cnt_hold,
  input  logic        cnt_full_packet,
  input  logic        cnt_partial_packet,
  input  logic [2:0]  cnt_entries,
  input  logic        cnt_stall,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  output logic [31:0] ring_out_data,
  output logic        cfg_split_types,
  output logic [7:0]  cfg_exp_x,
  output logic [7:0]  cfg_exp_y,
  output logic [7:0]  cfg_exp_z,
  output logic [6:0]  cfg_age_limit,
  output logic        flush_request
);

  localparam logic [31:0] BLOCK_ID = 32'h5253_5501;

  // RING NODE
  logic        access_write;
  logic [7:0]  access_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;               // bits 31:24 are written nowhere
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] read_data;

  rsu_ring_node u_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .in_valid       (ring_in_valid),
    .in_sof         (ring_in_sof),
    .in_data        (ring_in_data),
    .read_data      (read_data),
    .out_valid      (ring_out_valid),
    .out_sof        (ring_out_sof),
    .out_data       (ring_out_data),
    .access_write   (access_write),
    .access_address (access_address),
    .write_data     (write_data)
  );

  logic write_control;
  logic write_exponent;
  logic write_age_limit;
  logic write_command;

  assign write_control = access_write && access_address == 8'h01;
  assign write_exponent = access_write && access_address == 8'h02;
  assign write_age_limit = access_write && access_address == 8'h03;
  assign write_command = access_write && access_address == 8'h04;

  // SHADOW REGISTERS
  logic        shadow_clk;
  logic        shadow_split_types;
  logic [23:0] shadow_exponent;
  logic [6:0]  shadow_age_limit;

  rsu_clock_gate u_shadow_gate (
    .clk         (ring_clk),
    .enable      (write_control || write_exponent || write_age_limit || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!ring_rst_n) begin
      shadow_split_types <= 1'b1;
      shadow_exponent <= 24'h08_0808;
      shadow_age_limit <= 7'd127;
    end else begin
      if (write_control)
        shadow_split_types <= write_data[0];
      if (write_exponent)
        shadow_exponent <= write_data[23:0];
      if (write_age_limit)
        shadow_age_limit <= write_data[6:0];
    end
  end

  // CROSSING SETTLE
  // The acknowledge synchronisers are cleared by the ring reset, so their
  // outputs mean nothing until two edges after it. No handshake starts before.
  logic [1:0] settle;
  logic       settled;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      settle <= 2'd0;
    else
      settle <= {settle[0], 1'b1};
  end

  assign settled = settle[1];

  // TRANSFER HANDSHAKE
  logic        transfer_req;
  logic        transfer_ack_core;
  logic        transfer_ack_sync;
  logic        transfer_active;
  logic        pending_apply;
  logic        pending_flush;
  logic        want_apply;
  logic        want_flush;
  logic        transfer_idle;
  logic        transfer_start;
  logic        transfer_clk;
  logic [33:0] transfer_data;

  rsu_sync u_transfer_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (transfer_ack_core),
    .sync_out (transfer_ack_sync)
  );

  assign want_apply = pending_apply || (write_command && write_data[0]);
  assign want_flush = pending_flush || (write_command && write_data[1]);
  assign transfer_idle = settled && !transfer_req && !transfer_ack_sync;
  assign transfer_start = transfer_idle && (want_apply || want_flush);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      transfer_req <= 1'b0;
      transfer_active <= 1'b0;
      pending_apply <= 1'b0;
      pending_flush <= 1'b0;
    end else begin
      if (transfer_start)
        transfer_req <= 1'b1;
      else if (transfer_ack_sync)
        transfer_req <= 1'b0;
      if (transfer_start)
        transfer_active <= 1'b1;
      else if (transfer_idle)
        transfer_active <= 1'b0;
      pending_apply <= want_apply && !transfer_start;
      pending_flush <= want_flush && !transfer_start;
    end
  end

  rsu_clock_gate u_transfer_gate (
    .clk         (ring_clk),
    .enable      (transfer_start),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  // Not reset, it changes only while the handshake is idle
  always_ff @(posedge transfer_clk) begin
    transfer_data <= {want_apply, want_flush, shadow_split_types, shadow_exponent[23:16], shadow_exponent[15:8], shadow_exponent[7:0], shadow_age_limit};
  end

  // SNAPSHOT HANDSHAKE
  logic         snapshot_req;
  logic         snapshot_ack_core;
  logic         snapshot_ack_sync;
  logic         snapshot_active;
  logic         snapshot_pending;
  logic         snapshot_done;
  logic         want_snapshot;
  logic         snapshot_idle;
  logic         snapshot_start;
  logic         snapshot_copy;
  logic [255:0] snapshot_data;

  rsu_sync u_snapshot_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (snapshot_ack_core),
    .sync_out (snapshot_ack_sync)
  );

  assign want_snapshot = snapshot_pending || (write_command && write_data[2]);
  assign snapshot_idle = settled && !snapshot_req && !snapshot_ack_sync;
  assign snapshot_start = snapshot_idle && want_snapshot;
  assign snapshot_copy = snapshot_req && snapshot_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_req <= 1'b0;
      snapshot_active <= 1'b0;
      snapshot_pending <= 1'b0;
      snapshot_done <= 1'b0;
    end else begin
      if (snapshot_start)
        snapshot_req <= 1'b1;
      else if (snapshot_copy)
        snapshot_req <= 1'b0;
      if (snapshot_start)
        snapshot_active <= 1'b1;
      else if (snapshot_idle)
        snapshot_active <= 1'b0;
      snapshot_pending <= want_snapshot && !snapshot_start;
      // A new snapshot command clears done, even in the cycle another completes
      if (write_command && write_data[2])
        snapshot_done <= 1'b0;
      else if (snapshot_copy)
        snapshot_done <= 1'b1;
    end
  end

  // COUNTER REGISTERS
  logic        counter_clk;
  logic [31:0] counter_copy [8];

  rsu_clock_gate u_counter_gate (
    .clk         (ring_clk),
    .enable      (snapshot_copy || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!ring_rst_n)
        counter_copy[i] <= 32'd0;
      else
        counter_copy[i] <= snapshot_data[32 * i +: 32];
    end
  end

  // STATUS AND READ DATA
  logic [4:0] status;

  assign status = {snapshot_done, snapshot_pending, snapshot_active || snapshot_pending, pending_apply || pending_flush,
                   transfer_active || pending_apply || pending_flush};

  always_comb begin
    read_data = 32'd0;
    case (access_address)
      8'h00: read_data = BLOCK_ID;
      8'h01: read_data = {31'd0, shadow_split_types};
      8'h02: read_data = {8'd0, shadow_exponent};
      8'h03: read_data = {25'd0, shadow_age_limit};
      8'h05: read_data = {27'd0, status};
      8'h10: read_data = counter_copy[0];
      8'h11: read_data = counter_copy[1];
      8'h12: read_data = counter_copy[2];
      8'h13: read_data = counter_copy[3];
      8'h14: read_data = counter_copy[4];
      8'h15: read_data = counter_copy[5];
      8'h16: read_data = counter_copy[6];
      8'h17: read_data = counter_copy[7];
      default: read_data = 32'd0;
    endcase
  end

  // CORE HALF
  rsu_ring_core u_core (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .transfer_req       (transfer_req),
    .transfer_data      (transfer_data),
    .transfer_ack       (transfer_ack_core),
    .snapshot_req       (snapshot_req),
    .snapshot_ack       (snapshot_ack_core),
    .snapshot_data      (snapshot_data),
    .cnt_records        (cnt_records),
    .cnt_rays           (cnt_rays),
    .cnt_hits           (cnt_hits),
    .cnt_hold           (cnt_hold),
    .cnt_full_packet    (cnt_full_packet),
    .cnt_partial_packet (cnt_partial_packet),
    .cnt_entries        (cnt_entries),
    .cnt_stall          (cnt_stall),
    .cfg_split_types    (cfg_split_types),
    .cfg_exp_x          (cfg_exp_x),
    .cfg_exp_y          (cfg_exp_y),
    .cfg_exp_z          (cfg_exp_z),
    .cfg_age_limit      (cfg_age_limit),
    .flush_request      (flush_request)
  );

  // ASSERTIONS
  transfer_data_held : assert property (@(posedge ring_clk) disable iff (ring_rst_n !== 1'b1) transfer_req |=> $stable(transfer_data));
  // The copy samples a snapshot register that has not changed over the two edges before it
  snapshot_data_held : assert property (@(posedge ring_clk) disable iff (ring_rst_n !== 1'b1)
    snapshot_copy |-> $stable(snapshot_data) && $past(snapshot_data, 1) == $past(snapshot_data, 2));

endmodule
