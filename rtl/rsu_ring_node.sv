// Configuration ring node: two register stages, hop count and register access.
module rsu_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic [31:0] in_data,
  input  logic [31:0] read_data,        // register at access_address
  output logic        out_valid,
  output logic        out_sof,
  output logic [31:0] out_data,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] write_data
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;

  // INPUT STAGE
  logic        stage_valid;
  logic        stage_sof;
  logic [31:0] stage_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    stage_sof <= in_sof;
    stage_data <= in_data;
  end

  // HEADER DECODE
  logic header;
  logic addressed;

  assign header = stage_valid && stage_sof;
  assign addressed = header && (stage_data[23:16] == 8'd0) && (stage_data[31:30] == OP_WRITE || stage_data[31:30] == OP_READ);

  // A header addressed to this node acts only if the next beat is its data beat
  logic       pending;
  logic       pending_read;
  logic [7:0] pending_address;
  logic       data_beat;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else
      pending <= addressed;
  end

  always_ff @(posedge clk) begin
    pending_read <= stage_data[31:30] == OP_READ;
    pending_address <= stage_data[7:0];
  end

  assign data_beat = pending && stage_valid && !stage_sof;
  assign access_write = data_beat && !pending_read;
  assign access_address = pending_address;
  assign write_data = stage_data;

  // OUTPUT STAGE
  logic [31:0] next_data;

  always_comb begin
    next_data = stage_data;
    if (header)
      next_data[23:16] = stage_data[23:16] - 8'd1;
    else if (data_beat && pending_read)
      next_data = read_data;
  end

  // The output data is zero whenever the beat is not valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_data <= 32'd0;
    end else begin
      out_valid <= stage_valid;
      out_sof <= stage_valid && stage_sof;
      out_data <= stage_valid ? next_data : 32'd0;
    end
  end

endmodule
