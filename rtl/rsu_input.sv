// Record input register, front-end hold and flush sequencing.
module rsu_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rec_valid,
  input  logic [511:0] rec_data,
  input  logic [3:0]   lane_skid_next,
  input  logic [3:0]   lane_empty,
  input  logic [7:0]   bank_idle,
  input  logic         flush_request,
  input  logic [7:0]   cfg_exp_x,
  input  logic [7:0]   cfg_exp_y,
  input  logic [7:0]   cfg_exp_z,
  input  logic         cfg_split_types,
  output logic         rec_ready_int,
  output logic         hold,
  output logic [3:0]   lane_valid,
  output logic [3:0]   lane_type,
  output logic [11:0]  lane_signs,
  output logic [95:0]  lane_ray_id,
  output logic [383:0] lane_origin,
  output logic [7:0]   lane_exp_x,       // shared by the four lanes
  output logic [7:0]   lane_exp_y,
  output logic [7:0]   lane_exp_z,
  output logic         lane_split_types,
  output logic         flush_mark,
  output logic [2:0]   cnt_records,
  output logic [2:0]   cnt_rays,
  output logic [2:0]   cnt_hits,
  output logic         cnt_hold
);

  // HOLD
  logic hold_q;
  logic close_q;
  logic open_q;
  logic accept;

  // The top's ready enable rises one edge after this unit leaves reset, so
  // readiness waits one edge as well and no beat is taken that the port refused
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      open_q <= 1'b0;
    end else begin
      hold_q <= |lane_skid_next;
      open_q <= 1'b1;
    end
  end

  assign hold = hold_q;
  assign rec_ready_int = open_q && !hold_q && !close_q;
  assign accept = rec_valid && rec_ready_int;

  // INPUT REGISTER
  logic [3:0] beat_valid;
  logic [3:0] beat_type;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      beat_valid[l] = rec_data[128 * l + 127];
      beat_type[l] = rec_data[128 * l + 126];
    end
  end

  // A beat that is not taken loads empty lanes, unless the front end holds
  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_valid <= 4'd0;
    else if (!hold_q)
      lane_valid <= accept ? beat_valid : 4'd0;
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic        lane_clk;
    logic        type_q;
    logic [2:0]  signs_q;
    logic [23:0] ray_id_q;
    logic [95:0] origin_q;

    rsu_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (accept && beat_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      type_q <= rec_data[128 * l + 126];
      signs_q <= rec_data[128 * l + 123 +: 3];
      ray_id_q <= rec_data[128 * l + 96 +: 24];
      origin_q <= rec_data[128 * l +: 96];
    end

    assign lane_type[l] = type_q;
    assign lane_signs[3 * l +: 3] = signs_q;
    assign lane_ray_id[24 * l +: 24] = ray_id_q;
    assign lane_origin[96 * l +: 96] = origin_q;
  end

  // ACCEPTANCE CONFIGURATION
  // The configuration is taken with the beat, so a record held here across
  // an apply still uses the values in force when it was accepted.
  logic config_clk;

  rsu_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (accept && (|beat_valid)),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    lane_exp_x <= cfg_exp_x;
    lane_exp_y <= cfg_exp_y;
    lane_exp_z <= cfg_exp_z;
    lane_split_types <= cfg_split_types;
  end

  // RECORD COUNTS
  logic [2:0] records;
  logic [2:0] hits;

  always_comb begin
    records = 3'd0;
    hits = 3'd0;
    for (int l = 0; l < 4; l++) begin
      records = records + {2'd0, beat_valid[l]};
      hits = hits + {2'd0, beat_valid[l] && beat_type[l]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_records <= 3'd0;
      cnt_rays <= 3'd0;
      cnt_hits <= 3'd0;
    end else begin
      cnt_records <= accept ? records : 3'd0;
      cnt_rays <= accept ? records - hits : 3'd0;
      cnt_hits <= accept ? hits : 3'd0;
    end
  end

  assign cnt_hold = hold_q;

  // FLUSH
  // Bank idle flags are registered and lag a FIFO write by one cycle, so the
  // mark waits for three quiet cycles in a row.
  logic       quiet;
  logic [1:0] quiet_cycles;

  assign quiet = (lane_valid == 4'd0) && (&lane_empty) && (&bank_idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_q <= 1'b0;
      quiet_cycles <= 2'd0;
      flush_mark <= 1'b0;
    end else begin
      flush_mark <= 1'b0;
      quiet_cycles <= (close_q && quiet) ? quiet_cycles + 2'd1 : 2'd0;
      if (close_q && quiet && quiet_cycles == 2'd2) begin
        flush_mark <= 1'b1;
        close_q <= 1'b0;
        quiet_cycles <= 2'd0;
      end
      if (flush_request) begin
        close_q <= 1'b1;
        quiet_cycles <= 2'd0;
      end
    end
  end

  // ASSERTIONS
  mark_after_close : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) flush_mark |-> $past(close_q));

endmodule
