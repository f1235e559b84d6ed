Acceptance to bin write, measured
=================================

The plan fixes acceptance to bin write at 11 cycles or fewer without bank
contention, and the bench had seen it only through the first-beat latency of
a bin. The SRAM's simulation model now posts every write and read to a
package that the testbench reads (a testbench may not reach into the design),
and a monitor matches each write to its waiting record by ray id. It fails on
a record that leaves in a packet without a write. The interface
specification (Rates) states which records count as free of contention.

A directed phase of the workload run, after the rate window, sends 127
records: every bank, lane and record type, four banks in one beat, the record
that fills a bin, the first record after a claim, another bin of the bank
during a read-out, and a sweep around the claim of an aged bin. It fails above
11 cycles and unless all 127 are timed. The random runs time about 4,900
more records.

.. code-block:: text

   FIGURE accept_to_write_cycles 9     (six runs)
   FIGURE accept_to_write_cycles 8     (six runs)
   bench_max_accept_to_write_cycles=9 (goal at most 11), signoff_closing

The worst case, 9 cycles, is bank 5, lane 1, a ray in the claim sweep. The
record reaches the head of its FIFO in the cycle before the claim of its
one-entry aged bin and is allocated a cycle later. Every other directed case
took 8 cycles, the pipeline's depth. ``+inject=write_latency`` (limit lowered
to 7) and ``+inject=write_id`` (a ray id corrupted) each end in BENCH FAIL
(tests/cases/rsu_tb_faults.txt).

Weak point: a record accepted alone into an idle bank is written 12 cycles
later when its bin's claim lands as it reaches the FIFO head and three
records for the same bank arrive on the other lanes one cycle later, since
the round-robin arbiter lets them go first. It was reproduced in a scratch
copy of the bench. The specification counts those later records as other
work for the bank, so the case is contention and stays out of the figure; it
is not a fault under the specification, and no entry was added to the design
review.
