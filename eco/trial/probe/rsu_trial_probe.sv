`timescale 1ns/1ps

module rsu_trial_probe (
  input logic        core_clk,
  input logic        rec_valid,
  input logic        rec_ready,
  input logic        input_accept,          // beat taken by the input unit
  input logic        pkt_valid,
  input logic [15:0] pkt_header,
  input logic        drain_rst_n,
  input logic [2:0]  bank_pointer,
  input logic [7:0]  offer_valid,
  input logic [7:0]  claim
);

  localparam logic [2:0] START_BANK = 3'd4;

  // First bank with an offer in the order 4, 5, 6, 7, 0, 1, 2, 3
  function automatic logic [2:0] first_offer(input logic [7:0] offers);
    first_offer = START_BANK;
    for (int step = 7; step >= 0; step--) begin
      if (offers[3'(START_BANK + 3'(step))])
        first_offer = 3'(START_BANK + 3'(step));
    end
  endfunction

  function automatic logic [2:0] bank_of(input logic [7:0] onehot);
    bank_of = '0;
    for (int bank = 0; bank < 8; bank++) begin
      if (onehot[bank])
        bank_of = 3'(bank);
    end
  endfunction

  int resets = 0;
  int choice_claims = 0;
  bit reset_seen = 0;
  bit in_reset = 0;
  bit claim_wait = 0;
  bit header_wait = 0;
  logic [7:0] offers_before = '0;
  logic [2:0] claimed_bank = '0;

  // DRAIN AFTER THE CORE RESET
  // The drain registers a claim from the offers of the edge before, so the offers kept from that edge
  // are the ones it chose among.
  always @(posedge core_clk) begin
    if (drain_rst_n === 1'b0) begin
      reset_seen  = 1;
      in_reset    = 1;
      claim_wait  = 0;
      header_wait = 0;
    end else if (in_reset && drain_rst_n === 1'b1) begin
      in_reset   = 0;
      claim_wait = 1;
      resets++;
      if (bank_pointer !== START_BANK)
        $error("trial probe: drain bank pointer %0d after the core reset, expected %0d", bank_pointer,
               START_BANK);
    end

    if (!in_reset && claim_wait && claim !== 8'd0) begin
      claim_wait   = 0;
      claimed_bank = bank_of(claim);
      if ($isunknown(claim) || $countones(claim) != 1) begin
        $error("trial probe: first claim after the core reset is not one-hot: %b", claim);
      end else if (offers_before[claimed_bank] !== 1'b1) begin
        $error("trial probe: first claim after the core reset takes bank %0d, which made no offer (offers %b)",
               claimed_bank, offers_before);
      end else begin
        if (claimed_bank != first_offer(offers_before))
          $error("trial probe: first claim after the core reset takes bank %0d from offers %b, expected bank %0d",
                 claimed_bank, offers_before, first_offer(offers_before));
        header_wait = 1;
      end
      if ($countones(offers_before) > 1)
        choice_claims++;
    end

    if (!in_reset && pkt_valid === 1'b1 && claim_wait) begin
      $error("trial probe: packet offered after the core reset before any claim");
      claim_wait = 0;
    end else if (!in_reset && pkt_valid === 1'b1 && header_wait) begin
      if (pkt_header[14:12] !== claimed_bank)
        $error("trial probe: first packet after the core reset has bank %0d in its header, the first claim took %0d",
               pkt_header[14:12], claimed_bank);
      header_wait = 0;
    end

    offers_before = offer_valid;
  end

  // INPUT UNIT AGAINST THE PORT
  always @(posedge core_clk) begin
    if (reset_seen && input_accept === 1'b1 && (rec_valid !== 1'b1 || rec_ready !== 1'b1))
      $error("trial probe: input unit takes a beat that the port refused (rec_valid %b, rec_ready %b)",
             rec_valid, rec_ready);
  end

  // SUMMARY
  final begin
    $display("trial probe: %0d resets, %0d first claims with a choice", resets, choice_claims);
    if (resets == 0)
      $error("trial probe: no core reset seen");
  end

endmodule

bind rsu rsu_trial_probe u_trial_probe (
  .core_clk     (core_clk),
  .rec_valid    (rec_valid),
  .rec_ready    (rec_ready),
  .input_accept (u_input.accept),
  .pkt_valid    (pkt_valid),
  .pkt_header   (pkt_header),
  .drain_rst_n  (drain_rst_n),
  .bank_pointer (u_drain.bank_pointer),
  .offer_valid  (offer_valid),
  .claim        (claim)
);
