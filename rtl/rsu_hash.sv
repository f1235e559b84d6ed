// Hash multiply by 0x9E3779B1 modulo 2^32, over key lane steps K3 and K4.
module rsu_hash (
  input  logic        clk,            // gated K3 clock
  input  logic [27:0] hash_input,     // {type, key}
  output logic [14:0] product_high    // product bits 31:17
);

  // The constant is taken in canonic signed-digit form, as in "Design of a
  // 16-bit Parallel Multiplier based on CSD Algorithm", section 3:
  // +2^31 +2^29 -2^25 +2^22 -2^19 -2^15 -2^11 +2^9 -2^6 -2^4 +2^0.
  // A negative digit adds (~h << k) + 2^k, and the 2^k terms of all six
  // negative digits are collected in one constant row.
  localparam logic [31:0] NEGATIVE_ONES = 32'h0208_8850;

  // The rows are summed in carry-save form by 4:2 and 3:2 compressors, after
  // "Implementation of multiply and inner-product instructions for a 16-bit
  // MCU" (master's thesis), chapter 2, and a carry-propagate adder is used
  // only on the last two rows.

  // Column-wise 3:2 compressor, returns {carry row, sum row}
  function automatic logic [63:0] compress_3to2(
    input logic [31:0] a,
    input logic [31:0] b,
    input logic [31:0] c
  );
    logic [31:0] sum;
    logic [30:0] carry;
    sum = a ^ b ^ c;
    carry = (a[30:0] & b[30:0]) | (c[30:0] & (a[30:0] | b[30:0]));
    return {carry, 1'b0, sum};
  endfunction

  // Column-wise 4:2 compressor, returns {carry row, sum row}
  function automatic logic [63:0] compress_4to2(
    input logic [31:0] a,
    input logic [31:0] b,
    input logic [31:0] c,
    input logic [31:0] d
  );
    logic [30:0] lateral;
    logic [31:0] incoming;
    logic [31:0] parity;
    logic [31:0] sum;
    logic [30:0] carry;
    // The lateral carry depends only on a, b and c, so it never ripples
    lateral = (a[30:0] & b[30:0]) | (c[30:0] & (a[30:0] | b[30:0]));
    incoming = {lateral, 1'b0};
    parity = (a ^ b) ^ (c ^ d);
    sum = parity ^ incoming;
    carry = (parity[30:0] & incoming[30:0]) | (~parity[30:0] & d[30:0]);
    return {carry, 1'b0, sum};
  endfunction

  // PARTIAL PRODUCTS
  logic [31:0] h;
  logic [31:0] hn;

  assign h = {4'd0, hash_input};
  assign hn = ~h;

  logic [31:0] pp_31;
  logic [31:0] pp_29;
  logic [31:0] pp_25;
  logic [31:0] pp_22;
  logic [31:0] pp_19;
  logic [31:0] pp_15;
  logic [31:0] pp_11;
  logic [31:0] pp_9;
  logic [31:0] pp_6;
  logic [31:0] pp_4;
  logic [31:0] pp_0;

  assign pp_31 = h << 31;
  assign pp_29 = h << 29;
  assign pp_25 = hn << 25;
  assign pp_22 = h << 22;
  assign pp_19 = hn << 19;
  assign pp_15 = hn << 15;
  assign pp_11 = hn << 11;
  assign pp_9 = h << 9;
  assign pp_6 = hn << 6;
  assign pp_4 = hn << 4;
  assign pp_0 = h;

  // K3 TWELVE ROWS TO SIX
  logic [63:0] level1_a;
  logic [63:0] level1_b;
  logic [63:0] level1_c;

  assign level1_a = compress_4to2(pp_31, pp_29, pp_25, pp_22);
  assign level1_b = compress_4to2(pp_19, pp_15, pp_11, pp_9);
  assign level1_c = compress_4to2(pp_6, pp_4, pp_0, NEGATIVE_ONES);

  // K3 SIX ROWS TO FOUR
  logic [63:0] level2_a;
  logic [63:0] level2_b;

  assign level2_a = compress_3to2(level1_a[31:0], level1_a[63:32], level1_b[31:0]);
  assign level2_b = compress_3to2(level1_b[63:32], level1_c[31:0], level1_c[63:32]);

  // K3 REGISTER
  logic [31:0] row_0;
  logic [31:0] row_1;
  logic [31:0] row_2;
  logic [31:0] row_3;

  always_ff @(posedge clk) begin
    row_0 <= level2_a[31:0];
    row_1 <= level2_a[63:32];
    row_2 <= level2_b[31:0];
    row_3 <= level2_b[63:32];
  end

  // K4 FOUR ROWS TO TWO
  logic [63:0] level3;
  logic [31:0] add_a;
  logic [31:0] add_b;

  assign level3 = compress_4to2(row_0, row_1, row_2, row_3);
  assign add_a = level3[31:0];
  assign add_b = level3[63:32];

  // K4 PREFIX ADDER
  // Kogge-Stone carry tree over all 32 bits. Only sums 31:17 are used, so
  // the low bits contribute their group carry alone.
  logic [31:0] generate_bit;
  logic [31:0] propagate_bit;
  logic [31:0] group_generate [6];
  logic [31:0] group_propagate [6];

  assign generate_bit = add_a & add_b;
  assign propagate_bit = add_a ^ add_b;
  assign group_generate[0] = generate_bit;
  assign group_propagate[0] = propagate_bit;

  for (genvar level = 0; level < 5; level++) begin : g_prefix
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < 32; i++) begin : g_bit
      if (i >= SPAN) begin : g_combine
        assign group_generate[level + 1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i - SPAN]);
        assign group_propagate[level + 1][i] = group_propagate[level][i] & group_propagate[level][i - SPAN];
      end else begin : g_pass
        assign group_generate[level + 1][i] = group_generate[level][i];
        assign group_propagate[level + 1][i] = group_propagate[level][i];
      end
    end
  end

  assign product_high = propagate_bit[31:17] ^ group_generate[5][30:16];

endmodule
