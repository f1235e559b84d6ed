// Grid cell index of one FP32 origin coordinate, over key lane steps K1 and K2.
module rsu_cell_index (
  input  logic        clk,           // gated K1 clock
  input  logic [31:0] value,
  input  logic [7:0]  exponent,      // signed scene exponent E
  output logic [7:0]  index
);

  // K1 FIELDS
  logic       sign;
  logic [7:0] biased;
  logic [22:0] fraction;
  logic [9:0] distance;
  logic [7:0] operand;

  assign sign = value[31];
  assign biased = value[30:23];
  assign fraction = value[22:0];

  // The integer part has distance + 1 bits, so 0 to 6 is the shifted range
  assign distance = {2'b00, biased} - {{2{exponent[7]}}, exponent} - 10'd120;

  // Top of the signed significand, -ceil(m / 2^17) when negative. An
  // arithmetic shift of it then gives the floor directly, so step K2 needs
  // no increment.
  assign operand = sign ? ({2'b10, ~fraction[22:17]} + {7'd0, fraction[16:0] == 17'd0}) : {2'b01, fraction[22:17]};

  // K1 REGISTER
  logic       k1_sign;
  logic [9:0] k1_distance;
  logic [7:0] k1_operand;
  logic       k1_zero;               // +0, -0 and denormals
  logic       k1_special;            // infinity or NaN
  logic       k1_fraction_zero;

  always_ff @(posedge clk) begin
    k1_sign <= sign;
    k1_distance <= distance;
    k1_operand <= operand;
    k1_zero <= biased == 8'd0;
    k1_special <= biased == 8'd255;
    k1_fraction_zero <= fraction == 23'd0;
  end

  // K2 SPECIAL VALUES AND CLAMP
  logic below;
  logic above;
  logic forced;
  logic forced_top;
  logic forced_fill;

  assign below = k1_distance[9];
  assign above = !k1_distance[9] && (k1_distance > 10'd6);

  always_comb begin
    forced = 1'b1;
    forced_top = 1'b1;
    forced_fill = 1'b0;
    if (k1_zero) begin
      forced_top = 1'b1;
      forced_fill = 1'b0;
    end else if (k1_special) begin
      forced_top = !k1_sign && k1_fraction_zero;
      forced_fill = forced_top;
    end else if (above) begin
      forced_top = !k1_sign;
      forced_fill = !k1_sign;
    end else if (below) begin
      forced_top = !k1_sign;
      forced_fill = k1_sign;
    end else begin
      forced = 1'b0;
    end
  end

  // K2 SHIFT
  logic [13:0] widened;
  logic [7:0]  shifted;

  assign widened = {{6{k1_operand[7]}}, k1_operand};
  assign shifted = 8'(widened >> (3'd6 - k1_distance[2:0]));

  always_comb begin
    if (forced)
      index = {forced_top, {7{forced_fill}}};
    else
      index = {~shifted[7], shifted[6:0]};
  end

endmodule
