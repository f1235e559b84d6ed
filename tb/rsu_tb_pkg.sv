`timescale 1ns/1ps

package rsu_tb_pkg;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID              = 8'h00;
  localparam logic [7:0] ADDR_CONTROL         = 8'h01;
  localparam logic [7:0] ADDR_EXPONENT        = 8'h02;
  localparam logic [7:0] ADDR_AGE_LIMIT       = 8'h03;
  localparam logic [7:0] ADDR_COMMAND         = 8'h04;
  localparam logic [7:0] ADDR_STATUS          = 8'h05;
  localparam logic [7:0] ADDR_RECORDS         = 8'h10;
  localparam logic [7:0] ADDR_RAYS            = 8'h11;
  localparam logic [7:0] ADDR_HITS            = 8'h12;
  localparam logic [7:0] ADDR_FULL_PACKETS    = 8'h13;
  localparam logic [7:0] ADDR_PARTIAL_PACKETS = 8'h14;
  localparam logic [7:0] ADDR_ENTRIES_OUT     = 8'h15;
  localparam logic [7:0] ADDR_HOLD_CYCLES     = 8'h16;
  localparam logic [7:0] ADDR_STALL_CYCLES    = 8'h17;

  localparam logic [31:0] ID_VALUE          = 32'h5253_5501;
  localparam logic [31:0] CONTROL_RESET     = 32'h0000_0001;
  localparam logic [31:0] EXPONENT_RESET    = 32'h0008_0808;
  localparam logic [31:0] AGE_LIMIT_RESET   = 32'h0000_007F;

  localparam logic [31:0] COMMAND_APPLY     = 32'h1;
  localparam logic [31:0] COMMAND_FLUSH     = 32'h2;
  localparam logic [31:0] COMMAND_SNAPSHOT  = 32'h4;

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;

  localparam logic [31:0] HASH_CONSTANT = 32'h9E37_79B1;

  // CORE CONFIGURATION
  typedef struct packed {
    logic       split_types;
    logic [7:0] exp_x;
    logic [7:0] exp_y;
    logic [7:0] exp_z;
    logic [6:0] age_limit;
  } core_config_t;

  function automatic core_config_t reset_config();
    core_config_t c;
    c.split_types = CONTROL_RESET[0];
    c.exp_x = EXPONENT_RESET[7:0];
    c.exp_y = EXPONENT_RESET[15:8];
    c.exp_z = EXPONENT_RESET[23:16];
    c.age_limit = AGE_LIMIT_RESET[6:0];
    return c;
  endfunction

  // GRID CELL
  function automatic int cell_index(input logic [31:0] value, input logic [7:0] exponent);
    int biased;
    int shift;
    longint mantissa;
    longint whole;
    longint floor_value;
    bit fraction;
    biased = int'(value[30:23]);
    if (biased == 0)
      return 128;
    if (biased == 255) begin
      if (value[22:0] != 0)
        return 0;
      return value[31] ? 0 : 255;
    end
    mantissa = longint'({1'b1, value[22:0]});
    shift = biased - 127 + 7 - int'($signed(exponent));

    // value * 2^(7-E) is mantissa * 2^(shift-23)
    if (shift >= 31) begin
      return value[31] ? 0 : 255;
    end else if (shift >= 23) begin
      whole = mantissa << (shift - 23);
      fraction = 0;
    end else if (shift >= -16) begin
      whole = mantissa >> (23 - shift);
      fraction = (mantissa & ((64'd1 << (23 - shift)) - 1)) != 0;
    end else begin
      whole = 0;
      fraction = 1;
    end
    floor_value = value[31] ? -(whole + longint'(fraction)) : whole;
    floor_value = floor_value + 128;
    if (floor_value < 0)
      return 0;
    if (floor_value > 255)
      return 255;
    return int'(floor_value);
  endfunction

  // KEY AND HASH
  function automatic logic [26:0] morton_key(input logic [7:0] cx, input logic [7:0] cy,
                                             input logic [7:0] cz, input logic [2:0] signs);
    logic [26:0] key;
    for (int i = 0; i < 8; i++) begin
      key[3*i] = cx[i];
      key[3*i+1] = cy[i];
      key[3*i+2] = cz[i];
    end
    key[26:24] = signs;
    return key;
  endfunction

  function automatic logic [26:0] record_key(input logic [127:0] lane, input core_config_t c);
    logic [7:0] cx;
    logic [7:0] cy;
    logic [7:0] cz;
    if (lane[126])
      return {11'd0, lane[15:0]};
    cx = 8'(cell_index(lane[31:0], c.exp_x));
    cy = 8'(cell_index(lane[63:32], c.exp_y));
    cz = 8'(cell_index(lane[95:64], c.exp_z));
    return morton_key(cx, cy, cz, lane[125:123]);
  endfunction

  function automatic logic [31:0] hash_value(input logic record_type, input logic [26:0] key);
    logic [31:0] h;
    h = {4'b0, record_type, key};
    return h * HASH_CONSTANT;
  endfunction

  function automatic logic [31:0] record_hash(input logic [127:0] lane, input core_config_t c);
    return hash_value(lane[126], record_key(lane, c));
  endfunction

  function automatic logic [3:0] bin_of(input logic [31:0] p, input logic record_type,
                                         input logic split_types);
    return {split_types ? record_type : p[25], p[28:26]};
  endfunction

  // RECORD BUILDERS
  // Build an FP32 value (2*cell - 255) * 2^(E-8), the centre of a cell.
  function automatic logic [31:0] cell_centre(input int cell_number, input logic [7:0] exponent);
    int magnitude;
    int top;
    int scale;
    logic [31:0] f;
    magnitude = 2 * cell_number - 255;
    f[31] = magnitude < 0;
    if (magnitude < 0)
      magnitude = -magnitude;
    top = 0;
    for (int i = 0; i < 9; i++)
      if (magnitude >= (1 << i))
        top = i;
    scale = top + int'($signed(exponent)) - 8 + 127;
    if (scale < 1)
      return 32'h0000_0000;
    if (scale > 254)
      return f[31] ? 32'hFF80_0000 : 32'h7F80_0000;
    f[30:23] = 8'(scale);
    f[22:0] = 23'(longint'(magnitude) << (23 - top));
    return f;
  endfunction

  function automatic logic [127:0] make_ray(input logic [95:0] origin, input logic [2:0] signs);
    logic [127:0] lane;
    lane = '0;
    lane[127] = 1'b1;
    lane[126] = 1'b0;
    lane[125:123] = signs;
    lane[95:0] = origin;
    return lane;
  endfunction

  function automatic logic [127:0] make_hit(input logic [15:0] shader_key);
    logic [127:0] lane;
    lane = '0;
    lane[127] = 1'b1;
    lane[126] = 1'b1;
    lane[15:0] = shader_key;
    return lane;
  endfunction

endpackage
