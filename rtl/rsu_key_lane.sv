// Key lane: origin to grid cell, Morton key, hash and crossbar stage with credits.
module rsu_key_lane #(
  parameter int FIFO_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        in_valid,
  input  logic        in_type,
  input  logic [2:0]  in_signs,          // {x, y, z}
  input  logic [23:0] in_ray_id,
  input  logic [95:0] in_origin,
  input  logic [7:0]  in_exp_x,
  input  logic [7:0]  in_exp_y,
  input  logic [7:0]  in_exp_z,
  input  logic        in_split_types,
  input  logic [7:0]  credit_return,
  output logic        skid_next,
  output logic        empty,
  output logic        xbar_valid,
  output logic [2:0]  xbar_bank,
  output logic [3:0]  xbar_bin,
  output logic        xbar_type,
  output logic [31:0] xbar_entry
);

  // VALID PIPELINE
  logic k1_valid;
  logic k2_valid;
  logic k3_valid;
  logic k4_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k1_valid <= 1'b0;
      k2_valid <= 1'b0;
      k3_valid <= 1'b0;
      k4_valid <= 1'b0;
    end else if (!hold) begin
      k1_valid <= in_valid;
      k2_valid <= k1_valid;
      k3_valid <= k2_valid;
      k4_valid <= k3_valid;
    end
  end

  // STAGE CLOCK GATES
  logic k1_clk;
  logic k2_clk;
  logic k3_clk;
  logic k4_clk;

  rsu_clock_gate u_k1_gate (
    .clk         (clk),
    .enable      (!hold && in_valid),
    .test_enable (scan_en),
    .gated_clk   (k1_clk)
  );

  rsu_clock_gate u_k2_gate (
    .clk         (clk),
    .enable      (!hold && k1_valid),
    .test_enable (scan_en),
    .gated_clk   (k2_clk)
  );

  rsu_clock_gate u_k3_gate (
    .clk         (clk),
    .enable      (!hold && k2_valid),
    .test_enable (scan_en),
    .gated_clk   (k3_clk)
  );

  rsu_clock_gate u_k4_gate (
    .clk         (clk),
    .enable      (!hold && k3_valid),
    .test_enable (scan_en),
    .gated_clk   (k4_clk)
  );

  // K1 AND K2 CELL INDEX
  logic [7:0] cell_x;
  logic [7:0] cell_y;
  logic [7:0] cell_z;

  rsu_cell_index u_cell_x (
    .clk      (k1_clk),
    .value    (in_origin[31:0]),
    .exponent (in_exp_x),
    .index    (cell_x)
  );

  rsu_cell_index u_cell_y (
    .clk      (k1_clk),
    .value    (in_origin[63:32]),
    .exponent (in_exp_y),
    .index    (cell_y)
  );

  rsu_cell_index u_cell_z (
    .clk      (k1_clk),
    .value    (in_origin[95:64]),
    .exponent (in_exp_z),
    .index    (cell_z)
  );

  logic        k1_type;
  logic        k1_split_types;
  logic [2:0]  k1_signs;
  logic [23:0] k1_ray_id;
  logic [15:0] k1_shader_key;

  always_ff @(posedge k1_clk) begin
    k1_type <= in_type;
    k1_split_types <= in_split_types;
    k1_signs <= in_signs;
    k1_ray_id <= in_ray_id;
    k1_shader_key <= in_origin[15:0];
  end

  // K2 MORTON KEY
  logic [26:0] key;

  always_comb begin
    key = {k1_signs, 24'd0};
    for (int i = 0; i < 8; i++) begin
      key[3 * i] = cell_x[i];
      key[3 * i + 1] = cell_y[i];
      key[3 * i + 2] = cell_z[i];
    end
    if (k1_type)
      key = {11'd0, k1_shader_key};
  end

  logic        k2_type;
  logic        k2_split_types;
  logic [23:0] k2_ray_id;
  logic [26:0] k2_key;

  always_ff @(posedge k2_clk) begin
    k2_type <= k1_type;
    k2_split_types <= k1_split_types;
    k2_ray_id <= k1_ray_id;
    k2_key <= key;
  end

  // K3 AND K4 HASH
  logic [14:0] product_high;

  rsu_hash u_hash (
    .clk          (k3_clk),
    .hash_input   ({k2_type, k2_key}),
    .product_high (product_high)
  );

  logic        k3_type;
  logic        k3_split_types;
  logic [23:0] k3_ray_id;

  always_ff @(posedge k3_clk) begin
    k3_type <= k2_type;
    k3_split_types <= k2_split_types;
    k3_ray_id <= k2_ray_id;
  end

  logic        k4_type;
  logic        k4_split_types;
  logic [23:0] k4_ray_id;
  logic [14:0] k4_product;               // product bits 31:17

  always_ff @(posedge k4_clk) begin
    k4_type <= k3_type;
    k4_split_types <= k3_split_types;
    k4_ray_id <= k3_ray_id;
    k4_product <= product_high;
  end

  // CROSSBAR SLOT FORMAT
  // {bank, bin, type, check, ray ID}
  typedef struct packed {
    logic [2:0]  bank;
    logic [3:0]  bin;
    logic        entry_type;
    logic [7:0]  check;
    logic [23:0] ray_id;
  } slot_t;

  slot_t k4_slot;

  assign k4_slot.bank = k4_product[14:12];
  // Bin bit 3 is formed after the K4 register rather than ahead of it, to
  // keep the select off the adder path.
  assign k4_slot.bin = {k4_split_types ? k4_type : k4_product[8], k4_product[11:9]};
  assign k4_slot.entry_type = k4_type;
  assign k4_slot.check = k4_product[7:0];
  assign k4_slot.ray_id = k4_ray_id;

  // CREDITS
  logic [2:0] credit [8];
  logic [7:0] credit_ok;                 // registered credit[b] != 0
  logic       main_valid;
  logic       skid_valid;
  slot_t      main_slot;
  slot_t      skid_slot;
  logic       send;
  logic [7:0] spend;

  assign send = main_valid && credit_ok[main_slot.bank];

  always_comb begin
    for (int b = 0; b < 8; b++)
      spend[b] = send && (main_slot.bank == b[2:0]);
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!rst_n) begin
        credit[b] <= 3'(FIFO_DEPTH);
        credit_ok[b] <= 1'b1;
      end else begin
        credit[b] <= credit[b] - {2'd0, spend[b]} + {2'd0, credit_return[b]};
        credit_ok[b] <= (credit[b] - {2'd0, spend[b]} + {2'd0, credit_return[b]}) != 3'd0;
      end
    end
  end

  // MAIN AND SKID REGISTERS
  // While hold is low every skid register is empty, so an entry from K4
  // goes to main unless main is still waiting for a credit.
  logic main_next;
  logic main_load;
  logic skid_load;

  assign main_next = hold ? (skid_valid || (main_valid && !send)) : (k4_valid || (main_valid && !send));
  assign skid_next = hold ? (skid_valid && !send) : (k4_valid && main_valid && !send);
  assign main_load = hold ? (skid_valid && send) : (k4_valid && (!main_valid || send));
  assign skid_load = !hold && k4_valid && main_valid && !send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= main_next;
      skid_valid <= skid_next;
    end
  end

  logic main_clk;
  logic skid_clk;

  rsu_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  rsu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_slot <= hold ? skid_slot : k4_slot;
  end

  always_ff @(posedge skid_clk) begin
    skid_slot <= k4_slot;
  end

  // CROSSBAR OUTPUTS
  assign xbar_valid = send;
  assign xbar_bank = main_slot.bank;
  assign xbar_bin = main_slot.bin;
  assign xbar_type = main_slot.entry_type;
  assign xbar_entry = {main_slot.check, main_slot.ray_id};

  assign empty = !(k1_valid || k2_valid || k3_valid || k4_valid || main_valid || skid_valid);

  // ASSERTIONS
  for (genvar b = 0; b < 8; b++) begin : g_credit_check
    credit_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit[b] <= 3'(FIFO_DEPTH));
    credit_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(credit_return[b] && !spend[b] && credit[b] == 3'(FIFO_DEPTH)));
  end

  skid_behind_main : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) skid_valid |-> main_valid);
  skid_under_hold : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) skid_valid |-> hold);

endmodule
