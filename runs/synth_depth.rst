FIFO depth trial
================

The design was synthesized at FIFO depths 3, 4 and 5 (the default of
``FIFO_DEPTH`` edited in a scratch copy of ``rsu_bank`` and ``rsu_key_lane``),
with ``make synth synth-units SYNTH_DIR=... SYNTH_RTL=...`` at the SS corner
and the functional constraints, to measure the step of one depth and to
settle the depth.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells, flat
     - Flops
     - Cells, units kept apart
     - Bank, cells each
     - Model, records a cycle
   * - 3
     - 45,320
     - 13,348
     - 46,189
     - 3,453
     - 3.51
   * - 4
     - 48,207
     - 14,673
     - 49,456
     - 3,855
     - 3.60
   * - 5
     - 48,694
     - 15,908
     - 49,721
     - 3,894
     - 3.65

A step of depth adds about 1,300 flops (32 FIFOs of 37 bits and their
pointers). Synthesis shares more of the slot selection at depth 5, so the
cell count grows by only about 500 from 4 to 5, against 2,900 from 3 to 4.

The depth stays at 4. It meets the throughput limit of 3.5 records a cycle in
the model and in the bench (3,625 per 1,000 cycles), and the cell count
(48,207) is near the plan's 50,000. Depth 3 would save 2,900 cells but leave
0.01 records a cycle of margin in the model. The depth is not moved to come
closer to a cell count.

Not equal between the rows: the depth 3 and 5 runs were made on the RTL of
commit 1923bbc, before the ring unit's release hold-off (about 20 cells), and
the depth 4 row on commit 9f1c9f7. The model figures are from the
throughput model's run record.
