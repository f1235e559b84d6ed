// Unit testbench of one key lane against a reference of the cell, key and hash formulas.
module tb_rsu_key_lane;

  localparam int DEPTH = 4;
  
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hold = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_type = 1'b0;
  logic [2:0]  in_signs = 3'd0;
  logic [23:0] in_ray_id = 24'd0;
  logic [95:0] in_origin = 96'd0;
  logic [7:0]  cfg_exp_x = 8'd8;
  logic [7:0]  cfg_exp_y = 8'd8;
  logic [7:0]  cfg_exp_z = 8'd8;
  logic        cfg_split_types = 1'b1;
  logic [7:0]  in_exp_x = 8'd8;
  logic [7:0]  in_exp_y = 8'd8;
  logic [7:0]  in_exp_z = 8'd8;
  logic        in_split_types = 1'b1;
  logic [7:0]  credit_return = 8'd0;
  logic        skid_next;
  logic        empty;
  logic        xbar_valid;
  logic [2:0]  xbar_bank;
  logic [3:0]  xbar_bin;
  logic        xbar_type;
  logic [31:0] xbar_entry;

  always #454.5ps clk = !clk;

  rsu_key_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .hold            (hold),
    .in_valid        (in_valid),
    .in_type         (in_type),
    .in_signs        (in_signs),
    .in_ray_id       (in_ray_id),
    .in_origin       (in_origin),
    .in_exp_x        (in_exp_x),
    .in_exp_y        (in_exp_y),
    .in_exp_z        (in_exp_z),
    .in_split_types  (in_split_types),
    .credit_return   (credit_return),
    .skid_next       (skid_next),
    .empty           (empty),
    .xbar_valid      (xbar_valid),
    .xbar_bank       (xbar_bank),
    .xbar_bin        (xbar_bin),
    .xbar_type       (xbar_type),
    .xbar_entry      (xbar_entry)
  );

  // Hash alone, for the carries out of the low product bits
  logic [27:0] hash_input = 28'd0;
  logic [14:0] product_high;

  rsu_hash u_hash_check (
    .clk          (clk),
    .hash_input   (hash_input),
    .product_high (product_high)
  );

  // REFERENCE
  function automatic logic [7:0] reference_cell(input logic [31:0] value, input logic [7:0] exponent);
    int     biased;
    int     scale;
    longint significand;
    longint floor_value;
    longint remainder;
    biased = int'(value[30:23]);
    if (biased == 0)
      return 8'd128;
    if (biased == 255)
      return (value[22:0] == 23'd0 && !value[31]) ? 8'd255 : 8'd0;
    significand = longint'({1'b1, value[22:0]});
    // value * 2^(7 - E) = significand * 2^(biased - 150 + 7 - E)
    scale = biased - 143 - int'($signed(exponent));
    if (scale >= 0) begin
      if (scale > 20)
        scale = 20;
      floor_value = significand << scale;
      if (value[31])
        floor_value = -floor_value;
    end else if (-scale > 40) begin
      floor_value = value[31] ? -64'sd1 : 64'sd0;
    end else begin
      remainder = significand & ((64'sd1 << -scale) - 1);
      floor_value = significand >>> -scale;
      if (value[31])
        floor_value = -floor_value - ((remainder != 0) ? 1 : 0);
    end
    floor_value = floor_value + 128;
    if (floor_value < 0)
      return 8'd0;
    if (floor_value > 255)
      return 8'd255;
    return 8'(floor_value);
  endfunction

  function automatic logic [26:0] reference_key(
    input logic        entry_type,
    input logic [2:0]  signs,
    input logic [95:0] origin,
    input logic [7:0]  exp_x,
    input logic [7:0]  exp_y,
    input logic [7:0]  exp_z
  );
    logic [7:0]  cx;
    logic [7:0]  cy;
    logic [7:0]  cz;
    logic [26:0] key;
    if (entry_type)
      return {11'd0, origin[15:0]};
    cx = reference_cell(origin[31:0], exp_x);
    cy = reference_cell(origin[63:32], exp_y);
    cz = reference_cell(origin[95:64], exp_z);
    key = 27'd0;
    key[26:24] = signs;
    for (int i = 0; i < 8; i++) begin
      key[3 * i] = cx[i];
      key[3 * i + 1] = cy[i];
      key[3 * i + 2] = cz[i];
    end
    return key;
  endfunction

  // k * 2^power as FP32, or 0 when it is not a normal number
  function automatic logic [31:0] scaled_float(input int k, input int power);
    int magnitude;
    int msb;
    int biased;
    logic [31:0] bits;
    magnitude = (k < 0) ? -k : k;
    if (magnitude == 0)
      return 32'd0;
    msb = 0;
    for (int i = 0; i < 31; i++)
      if (magnitude >= (1 << i))
        msb = i;
    biased = 127 + power + msb;
    if (biased < 1 || biased > 254)
      return 32'd0;
    bits = {(k < 0), 8'(biased), 23'((longint'(magnitude) << (23 - msb)) & 64'h7fffff)};
    return bits;
  endfunction

  // STIMULUS
  typedef struct {
    logic        entry_type;
    logic        split_types;
    logic [23:0] ray_id;
    logic [31:0] product;
  } expect_t;

  expect_t     expected [$];
  int          errors = 0;
  int          sent = 0;
  int          loaded = 0;
  bit          traffic = 1'b0;
  int          valid_percent = 80;
  int          drain_percent = 50;
  int          hit_percent = 25;
  bit          toggle_config = 1'b0;
  logic [31:0] corner_values [$];

  function automatic logic [31:0] pick_coordinate(input logic [7:0] exponent);
    int choice;
    int near;
    choice = $urandom_range(0, 9);
    if (choice < 3 && corner_values.size() > 0)
      return corner_values[$urandom_range(0, corner_values.size() - 1)];
    if (choice < 6) begin
      near = 120 + int'($signed(exponent)) + $urandom_range(0, 12) - 4;
      if (near < 0)
        near = 0;
      if (near > 255)
        near = 255;
      return {1'($urandom), 8'(near), 23'($urandom)};
    end
    if (choice < 8)
      return scaled_float($urandom_range(0, 300) - 150, int'($signed(exponent)) - 7);
    return $urandom;
  endfunction

  function automatic void build_corners(input logic [7:0] exponent);
    logic [31:0] bound;
    corner_values.delete();
    corner_values.push_back(32'h0000_0000);
    corner_values.push_back(32'h8000_0000);
    corner_values.push_back(32'h0000_0001);
    corner_values.push_back(32'h807f_ffff);
    corner_values.push_back(32'h7f80_0000);
    corner_values.push_back(32'hff80_0000);
    corner_values.push_back(32'h7fc0_0000);
    corner_values.push_back(32'hffc0_0001);
    corner_values.push_back(32'h7f80_0001);
    corner_values.push_back(32'h7f7f_ffff);
    corner_values.push_back(32'hff7f_ffff);
    corner_values.push_back(32'h0080_0000);
    corner_values.push_back(32'h8080_0000);
    for (int k = -130; k <= 130; k++) begin
      bound = scaled_float(k, int'($signed(exponent)) - 7);
      if (bound[30:0] != 31'd0) begin
        corner_values.push_back(bound);
        corner_values.push_back(bound + 32'd1);
        corner_values.push_back(bound - 32'd1);
      end
    end
  endfunction

  // Input register model, loads while hold is low and takes the live
  // configuration with each record
  always @(posedge clk) begin
    if (!hold) begin
      if (traffic && $urandom_range(0, 99) < valid_percent) begin
        expect_t     record;
        logic [95:0] origin;
        logic        entry_type;
        logic [2:0]  signs;
        origin = {pick_coordinate(cfg_exp_z), pick_coordinate(cfg_exp_y), pick_coordinate(cfg_exp_x)};
        entry_type = ($urandom_range(0, 99) < hit_percent);
        signs = 3'($urandom);
        record.entry_type = entry_type;
        record.split_types = cfg_split_types;
        record.ray_id = 24'($urandom);
        record.product = {4'd0, entry_type, reference_key(entry_type, signs, origin, cfg_exp_x, cfg_exp_y, cfg_exp_z)} * 32'h9E37_79B1;
        expected.push_back(record);
        loaded++;
        in_valid <= 1'b1;
        in_type <= entry_type;
        in_signs <= signs;
        in_ray_id <= record.ray_id;
        in_origin <= origin;
        in_exp_x <= cfg_exp_x;
        in_exp_y <= cfg_exp_y;
        in_exp_z <= cfg_exp_z;
        in_split_types <= cfg_split_types;
      end else begin
        in_valid <= 1'b0;
        in_origin <= 96'($urandom);
        {in_split_types, in_exp_z, in_exp_y, in_exp_x} <= 25'($urandom);
      end
    end
  end

  // Hold register of the input unit, for this lane alone
  always @(posedge clk) begin
    if (!rst_n)
      hold <= 1'b0;
    else
      hold <= skid_next;
  end

  // Bank FIFOs and credit returns
  int fifo_count [8];

  always @(posedge clk) begin
    logic [7:0] taken;
    taken = 8'd0;
    if (!rst_n) begin
      for (int b = 0; b < 8; b++)
        fifo_count[b] = 0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (fifo_count[b] > 0 && $urandom_range(0, 99) < drain_percent) begin
          taken[b] = 1'b1;
          fifo_count[b]--;
        end
      end
      if (xbar_valid) begin
        if (fifo_count[xbar_bank] >= DEPTH) begin
          $error("entry sent to a full FIFO in bank %0d", xbar_bank);
          errors++;
        end
        fifo_count[xbar_bank]++;
      end
    end
    credit_return <= taken;
  end

  // Scoreboard
  always @(posedge clk) begin
    if (rst_n && xbar_valid) begin
      expect_t     record;
      logic [3:0]  bin;
      if (expected.size() == 0) begin
        $error("entry sent with nothing expected");
        errors++;
      end else begin
        record = expected.pop_front();
        bin = {record.split_types ? record.entry_type : record.product[25], record.product[28:26]};
        if (xbar_bank != record.product[31:29] || xbar_bin != bin || xbar_type != record.entry_type
            || xbar_entry != {record.product[24:17], record.ray_id}) begin
          $error("ray %06h: got bank %0d bin %0d type %0d entry %08h, expected bank %0d bin %0d entry %08h",
                 record.ray_id, xbar_bank, xbar_bin, xbar_type, xbar_entry,
                 record.product[31:29], bin, {record.product[24:17], record.ray_id});
          errors++;
        end
        sent++;
      end
    end
  end

  // Configuration changes during traffic
  always @(posedge clk) begin
    if (toggle_config && $urandom_range(0, 19) == 0)
      cfg_split_types <= !cfg_split_types;
    if (toggle_config && $urandom_range(0, 49) == 0) begin
      cfg_exp_x <= random_exponent();
      cfg_exp_y <= random_exponent();
      cfg_exp_z <= random_exponent();
    end
  end

  task automatic drain_lane();
    traffic = 1'b0;
    repeat (3) @(posedge clk);
    while (!empty || in_valid)
      @(posedge clk);
    repeat (2) @(posedge clk);
  endtask

  task automatic set_exponents(input logic [7:0] x, input logic [7:0] y, input logic [7:0] z);
    cfg_exp_x = x;
    cfg_exp_y = y;
    cfg_exp_z = z;
    build_corners(x);
  endtask

  function automatic logic [7:0] random_exponent();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice == 0)
      return 8'h80;
    if (choice == 1)
      return 8'h7f;
    if (choice < 5)
      return 8'd8;
    return 8'($urandom_range(0, 40) - 20);
  endfunction

  // LATENCY
  int edge_count;

  task automatic check_latency();
    @(negedge clk);
    in_valid = 1'b1;
    in_type = 1'b1;
    in_ray_id = 24'h00_abcd;
    in_origin = 96'h1234;
    in_split_types = cfg_split_types;
    expected.push_back('{entry_type: 1'b1, split_types: cfg_split_types, ray_id: 24'h00_abcd, product: {4'd1, 11'd0, 16'h1234} * 32'h9E37_79B1});
    @(posedge clk);
    @(negedge clk);
    in_valid = 1'b0;
    edge_count = 1;
    while (!xbar_valid) begin
      @(posedge clk);
      edge_count++;
      @(negedge clk);
    end
    // accepted at edge 0, so the entry is on the bus in cycle 5
    if (edge_count != 5) begin
      $error("crossbar latency %0d cycles, expected 5", edge_count);
      errors++;
    end
    @(posedge clk);
  endtask

  // The product's low 17 bits depend only on the low 17 bits of h, and the
  // constant is odd, so h can be chosen to put p[16:0] next to a carry.
  task automatic check_hash_carries(input int count);
    logic [31:0] inverse;
    logic [31:0] h;
    logic [31:0] product;
    logic [16:0] target;
    inverse = 32'h9E37_79B1;
    for (int i = 0; i < 5; i++)
      inverse = inverse * (32'd2 - 32'h9E37_79B1 * inverse);
    if (inverse * 32'h9E37_79B1 != 32'd1) begin
      $error("inverse of the constant is wrong");
      errors++;
    end
    for (int i = 0; i < count; i++) begin
      case (i % 4)
        0: target = 17'h1_ffff;
        1: target = 17'h1_fffe;
        2: target = 17'h0_0000;
        default: target = 17'($urandom);
      endcase
      h = {4'd0, 11'($urandom), 17'(32'(target) * inverse)};
      if (i % 8 == 7)
        h = {4'd0, 28'($urandom)};
      @(negedge clk);
      hash_input = h[27:0];
      @(negedge clk);
      product = h * 32'h9E37_79B1;
      if (product_high != product[31:17]) begin
        $error("hash of %07h: got %04h, expected %04h", h, product_high, product[31:17]);
        errors++;
      end
    end
  endtask

  // HELD RECORD ACROSS A CONFIGURATION CHANGE
  // Rays are sent with the FIFOs never draining until the hold rises with a
  // ray in the input register. The configuration then changes, and every
  // record in flight must keep the values it was loaded with.
  task automatic check_held_configuration();
    logic [26:0] key_before;
    logic [26:0] key_after;
    set_exponents(8'd4, 8'd4, 8'd4);
    cfg_split_types = 1'b1;
    hit_percent = 0;
    valid_percent = 100;
    drain_percent = 0;
    traffic = 1'b1;
    @(negedge clk);
    while (!(hold && in_valid))
      @(negedge clk);
    traffic = 1'b0;
    repeat (3) @(negedge clk);

    key_before = reference_key(1'b0, in_signs, in_origin, 8'd4, 8'd4, 8'd4);
    key_after = reference_key(1'b0, in_signs, in_origin, 8'd12, 8'd12, 8'd12);
    if (key_before == key_after) begin
      $error("held record gives the same key under both configurations");
      errors++;
    end
    set_exponents(8'd12, 8'd12, 8'd12);
    cfg_split_types = 1'b0;
    repeat (8) @(negedge clk);
    if (!hold || !in_valid) begin
      $error("record left the input register before the hold fell");
      errors++;
    end

    drain_percent = 100;
    traffic = 1'b1;
    repeat (40) @(posedge clk);
    drain_lane();
    hit_percent = 25;
    if (expected.size() != 0) begin
      $error("%0d entries left after the held configuration check", expected.size());
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    set_exponents(8'd8, 8'd8, 8'd8);
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    check_latency();
    drain_lane();
    check_hash_carries(4000);
    check_held_configuration();

    // worked values of the interface specification, E = 4
    if (reference_cell(32'h8000_0000, 8'd4) != 8'd128 || reference_cell(32'hbe00_0000, 8'd4) != 8'd127
        || reference_cell(32'hc180_0000, 8'd4) != 8'd0 || reference_cell(32'h417f_d70a, 8'd4) != 8'd255
        || reference_cell(32'h4180_0000, 8'd4) != 8'd255) begin
      $error("reference model disagrees with the worked values");
      errors++;
    end

    for (int phase = 0; phase < 24; phase++) begin
      set_exponents(random_exponent(), random_exponent(), random_exponent());
      if (phase % 6 == 1)
        set_exponents(8'd4, 8'd4, 8'd4);
      valid_percent = (phase % 3 == 0) ? 100 : $urandom_range(20, 100);
      drain_percent = (phase % 4 == 0) ? 5 : $urandom_range(10, 100);
      toggle_config = (phase % 2 == 1);
      cfg_split_types = 1'($urandom);
      traffic = 1'b1;
      repeat (600) @(posedge clk);
      drain_lane();
      toggle_config = 1'b0;
    end

    drain_percent = 100;
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d entries never sent", expected.size());
      errors++;
    end
    for (int b = 0; b < 8; b++) begin
      if (dut.credit[b] != 3'(DEPTH)) begin
        $error("bank %0d credits %0d after drain", b, dut.credit[b]);
        errors++;
      end
    end
    $display("key lane: %0d records loaded, %0d sent, %0d errors", loaded, sent, errors);
    if (errors == 0)
      $display("PASS tb_rsu_key_lane");
    else
      $fatal(1, "FAIL tb_rsu_key_lane");
    $finish;
  end

endmodule
