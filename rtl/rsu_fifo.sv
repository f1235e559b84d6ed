// Lane FIFO of a bank, with one writer and one reader.
module rsu_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 37
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             empty_next
);

  logic [DEPTH-1:0] write_pointer;   // one-hot
  logic [DEPTH-1:0] read_pointer;    // one-hot
  logic [DEPTH-1:0] slot_valid;
  logic [DEPTH-1:0] slot_valid_next;
  logic [WIDTH-1:0] slot [DEPTH];

  // POINTERS AND VALID BITS
  always_comb begin
    slot_valid_next = slot_valid;
    if (push) begin
      slot_valid_next = slot_valid_next | write_pointer;
    end
    if (pop) begin
      slot_valid_next = slot_valid_next & ~read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer  <= DEPTH'(1);
      slot_valid    <= '0;
    end else begin
      slot_valid <= slot_valid_next;
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
    end
  end

  assign empty_next = ~|slot_valid_next;

  // SLOTS
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_clk;

    rsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_pointer[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge slot_clk) begin
      data <= push_data;
    end

    assign slot[i] = data;
  end

  // HEAD
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({WIDTH{read_pointer[i]}} & slot[i]);
    end
  end

  assign head_valid = |(slot_valid & read_pointer);

  // The lane's credits must keep a full FIFO from being written
  no_overflow : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(push && |(slot_valid & write_pointer))
  );

  no_underflow : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(pop && !head_valid)
  );

endmodule
