Throughput model run
====================

These are model figures from the cycle-level throughput model, not
measurements of the RTL. The model follows the pipeline of the design plan:
input register and K1 to K4 under one registered hold, a main and a skid
register per lane, per-lane per-bank credits usable three cycles after the
send, four lane FIFOs per bank with a round-robin arbiter, one registered
candidate per bank, two read channels with pipelined claims, two packet
buffers per channel and a claim-order output of one beat a cycle.

The workload puts four valid records on the input every cycle with uniformly
random bank and bin, ``split_types`` set and ``pkt_ready`` high. The rate is
records accepted per cycle over cycles 20,000 to 120,000.

Command::

   python3 -m model.throughput --depths 2,3,4,5,6 --ages 0,127 --jobs 2

The whole run takes about 10 s on two processes.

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
     - 3.273
     - 3.273
     - 0.182
     - 3.2
   * - 3
     - 3.480
     - 3.480
     - 0.129
     - 
   * - 4
     - 3.573
     - 3.573
     - 0.106
     - 3.5
   * - 5
     - 3.627
     - 3.627
     - 0.093
     - 
   * - 6
     - 3.676
     - 3.676
     - 0.080
     - 

Both targets are met by the planned microarchitecture, with a margin of about
0.07 records per cycle at depth 2 and at depth 4. At age limit 127 no bin ages
within the run, so the figures equal those at 0.

A burst of 64 records to one bin (all four lanes, depth 4) completes its fills
at edges 23, 41, 59 and 77, which is 18 cycles for every 16 records with a
read channel free. This matches the rate in the interface specification.

What limits the rate
--------------------

The loss equals the hold fraction. A record whose bin is full waits at the
head of its lane FIFO until the claim, and the records behind it use up that
lane's credits to the bank. The lane then holds the whole front end, the bins
stop filling and the drain runs short of full candidates. The drain itself
has spare capacity. Deeper FIFOs bring the rate towards four:

.. list-table::
   :header-rows: 1

   * - FIFO depth
     - 8
     - 16
     - 64
   * - Records per cycle (cycles 10,000 to 60,000)
     - 3.760
     - 3.912
     - 3.996

The margin depends on the drain's read latency. The model loads an output
beat no earlier than three edges after the SRAM read of its last word (bank
register, transfer to the drain, packet buffer write). Each extra cycle holds a
packet buffer longer, and from four extra cycles on the two buffers per
channel stop the claims:

.. list-table::
   :header-rows: 1

   * - Read to output
     - Buffers per channel
     - Depth 2
     - Depth 4
   * - as planned
     - 2
     - 3.273
     - 3.573
   * - 4 cycles longer
     - 2
     - 3.174
     - 3.435
   * - 4 cycles longer
     - 3
     - 3.272
     - 3.574

So the read path from SRAM to the output must stay within three extra
registers, or a third packet buffer per channel is needed. The latency limit in
the interface specification (first beat at a + 23) would allow more than that.

Not covered
-----------

- A mid-range age limit is outside the target workload but costs much. At age
  limit 16 and depth 4 the model gives 2.75 records per cycle, because almost
  every packet is partial and its count is only known at the claim, so each
  such packet leaves its channel idle for a cycle or two.
- ``split_types`` clear (closed bins), flushes and ``pkt_ready`` low are not
  in the workload.
- The model has not been compared with the RTL yet.
