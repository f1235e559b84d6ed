Throughput model run
====================

These are model figures from the cycle-level throughput model, not
measurements of the RTL. The model follows the pipeline of the design plan:
input register and K1 to K4 under one registered hold, a main and a skid
register per lane, per-lane per-bank credits usable three cycles after the
send, four lane FIFOs per bank with a round-robin arbiter, one registered
candidate per bank, one registered claim a cycle over two read channels, two
packet buffers per channel and a claim-order output of one beat a cycle.

The workload puts four valid records on the input every cycle with uniformly
random bank and bin, ``split_types`` set and ``pkt_ready`` high. The rate is
records accepted per cycle over cycles 20,000 to 120,000.

Command::

   python3 -m model.throughput --depths 2,3,4,5,6 --ages 0,127 --jobs 2

The whole run takes about 9 s on two processes.

Offer and claim timing
----------------------

This run uses the offer and claim timing of the design plan, section Offer and
claim. For a claim that acts at edge c on a bin of n entries (k = ceil(n/2)
reads), the model has:

- the candidate registered from the state of the previous cycle, so a bin is
  offered from the edge after its 16th allocation;
- one claim registered a cycle from the previous cycle's offers, round robin
  over banks, with the channel priority changing after each claim and the
  offer of the bank being claimed skipped as stale;
- reads at c+1 to c+k, word w in the packet buffer at c+3+w, and the first
  beat loaded into the output register at c+4+floor(k/2);
- the next claim to the same bank at max(c+2, c+k) at the earliest, and the
  next claim of the same channel at c+8 after a full offer and at
  max(c+3, c+k) after a partial one;
- a packet buffer free again at the edge that loads its last beat.

A burst of 64 records to one bin (all four lanes, depth 4) completes its fills
at edges 23, 42, 61 and 80. Each claim acts three edges after the bin's 16th
allocation, so a burst takes 19 cycles for every 16 records, as in the
interface specification. With the candidate loaded at the edge of the 16th
allocation the model gives 18.

Results
-------

.. list-table::
   :header-rows: 1

   * - FIFO depth
     - Records per cycle, age limit 0
     - Records per cycle, age limit 127
     - Hold fraction
     - Target
   * - 2
     - 3.298
     - 3.298
     - 0.175
     - 3.2
   * - 3
     - 3.511
     - 3.511
     - 0.122
     - 
   * - 4
     - 3.600
     - 3.600
     - 0.100
     - 3.5
   * - 5
     - 3.651
     - 3.651
     - 0.088
     - 
   * - 6
     - 3.690
     - 3.690
     - 0.077
     - 

Both targets are met, with a margin of 0.10 records per cycle at depth 2 and
at depth 4. At the reset age limit of 127 epochs (2,032 cycles) no bin ages,
because a bin fills in 256 to 512 cycles at this rate, so the figures equal
those with ageing off and every packet is full.

Against the earlier run, which offered a bin at the edge of its 16th allocation
and let a bank offer again only after its last read:

.. list-table::
   :header-rows: 1

   * - FIFO depth
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Earlier timing
     - 3.273
     - 3.480
     - 3.573
     - 3.627
     - 3.676
   * - Plan timing
     - 3.298
     - 3.511
     - 3.600
     - 3.651
     - 3.690

The registered candidate alone costs 0.025 records per cycle at depth 2 and
0.012 at depth 4 (3.323 and 3.612 with the candidate loaded one edge earlier).
The bank's next claim now acts on its last read's edge instead of two edges
after it, which gains more than that. A bank with a second full bin is the case
that holds the front end, so its turnaround matters:

.. list-table::
   :header-rows: 1

   * - Next claim to a bank
     - Depth 2
     - Depth 4
   * - c+k (plan)
     - 3.298
     - 3.600
   * - c+k+1
     - 3.271
     - 3.582
   * - c+k+2
     - 3.249
     - 3.560

What limits the rate
--------------------

The loss equals the hold fraction. A record whose bin is full waits at the
head of its lane FIFO until the claim, and the records behind it use up that
lane's credits to the bank. The lane then holds the whole front end. Two
channels at one word a cycle read exactly four entries a cycle, so the drain
has no spare rate at full input and any idle read cycle shows up as hold.

The read path from the SRAM to the output is also critical. Each extra
register between the packet buffer and the output register keeps a packet
buffer longer, and the two buffers per channel then stop the claims:

.. list-table::
   :header-rows: 1

   * - Extra output delay
     - Buffers per channel
     - Depth 2
     - Depth 4
   * - none (plan)
     - 2
     - 3.298
     - 3.600
   * - 2 cycles
     - 2
     - 3.286
     - 3.586
   * - 4 cycles
     - 2
     - 3.193
     - 3.455
   * - 4 cycles
     - 3
     - 3.298
     - 3.600

With four extra cycles both targets are missed, and a third packet buffer per
channel restores them.

Age limit
---------

Mid-range limits send many bins out part filled. Packets of four or fewer
entries leave their channel idle for one or two cycles, and the last beat of
a part-filled packet is often not full.

.. list-table::
   :header-rows: 1

   * - Age limit
     - Depth 2
     - Depth 4
     - Depth 4, first 2,000 cycles from reset
   * - 0
     - 3.298
     - 3.600
     - 3.526
   * - 16
     - 2.800
     - 2.748
     - 
   * - 32
     - 3.303
     - 3.528
     - 3.220
   * - 127
     - 3.298
     - 3.600
     - 3.526

The top-level smoke test figure in the design plan (3.2 to 3.27 at a limit of
32 against 3.58 with ageing off) agrees with the start-up window, not with the
steady state. After reset every bin starts filling at once and many reach the
limit together. In the steady state a limit of 32 costs only 0.07 at depth 4.

Not covered
-----------

- Strict alternation of the two channels is not modelled. The model gives the
  claim to the other channel when the one whose turn it is cannot claim.
- ``split_types`` clear (closed bins), flushes and ``pkt_ready`` low are not
  in the workload.
- The model has not been compared with the RTL cycle by cycle. The burst
  figure is covered by the claim_race run of the testbench.
