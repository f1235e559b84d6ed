// Simulation model of the 128 x 64 two-port register file with a masked write port.

// PORT EVENTS
// Every model posts its writes and reads here, because a testbench may not reach
// into the design to watch the ports. A reader keeps its own count and must read
// within SLOTS events, as older slots are reused.
package fakeregfile_128x64_events;
  localparam int SLOTS = 64;

  int unsigned count = 0;
  bit          is_write [SLOTS];
  logic [6:0]  address [SLOTS];
  logic [63:0] data [SLOTS];   // write data, or the word read
  logic [63:0] mask [SLOTS];   // write mask, ones for a read

  function automatic void post(input bit write, input logic [6:0] word_address,
                               input logic [63:0] word, input logic [63:0] word_mask);
    int slot;
    slot = int'(count % SLOTS);
    is_write[slot] = write;
    address[slot]  = word_address;
    data[slot]     = word;
    mask[slot]     = word_mask;
    count++;
  endfunction
endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,   // 1 writes the bit
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // EVENTS
  always @(posedge wclk) begin
    if (wen_in === 1'b1)
      fakeregfile_128x64_events::post(1'b1, waddr_in, wdata_in, wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      fakeregfile_128x64_events::post(1'b0, raddr_in, memory[raddr_in], '1);
  end

  // READ PORT
  // A read of the word being written on the same edge is not defined for the macro,
  // so the model returns unknown data to make the collision visible.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && raddr_in == waddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
