Release 1.7: RTL repairs and their tests
========================================

Two faults in the RTL of release 1.6 (commit b1b98e2) broke rules of the
interface specification without losing a record. Both are repaired at
875c1df, and the testbench of 72978a0 holds a case for each.

Bin age past 256 epochs
-----------------------

The age check compared the epoch less the bin's stamp, 8 bits wide, with the
limit. A bin that had waited 256 + k epochs, which happens whenever ageing is
off for that long, was taken as k epochs old once a limit was applied, and
left up to 127 epochs late.

Each bin now has an old flag. Its check sets it when the difference reaches
128, before the difference can wrap, and the claim clears it. An old bin has
reached every limit, since every limit is below 128. The throughput model
keeps the same flag.

The case sits at the end of both ``split_types`` runs (seeds 4 and 12). With
ageing off, one ray goes to a bin in each of three banks, and AGE_LIMIT 100 is
applied when they have waited 330, 266 and 40 epochs. The first two must
start their packets at most 74 cycles after the STATUS read that shows the
apply done (two epochs, the 40 cycles of pipeline and drain that the lone
record case allows, and 2 for two bins offered on one check). The third must
leave at its limit.

Snapshot across a core reset
----------------------------

A core reset cleared the snapshot acknowledge and its request synchroniser,
while the ring could already have synchronised the acknowledge. After the
release the core took the still-high request again and rewrote the snapshot
register, which the ring then copied less than a ring cycle later. The
constraints bound that path by one core period with no hold check, so the
counter registers could take a mix of two snapshots or go metastable.

The acknowledge is now high through a core reset and for 12 cycles after
it, as the transfer's is, and falls only when the request is low. A reset
that finds the acknowledge low takes the counters into the register on the
same edge. The register therefore changes only on an edge where the
acknowledge rises, and the ring copies only after its synchroniser has seen
that rise. A snapshot cut by a core reset gives the counts from before the
reset. An assertion in the ring unit (``snapshot_data_held``) requires the
register to be unchanged over the two ring edges before each copy.

The case sits at the end of the ``reset_core`` run (seed 8). With records
flowing, a snapshot is written and a core reset starts in each core cycle of
the handshake, 0 to 50 at 1.1 GHz and 0 to 54 at 1.2 GHz. The first pass
uses 6-cycle resets, the second 7 to 20 cycles. Six more snapshots are
written 0 to 30 cycles into a reset. Each snapshot must hold the bench's own
counts of one edge: before the reset (the take, or the counts cleared at the
reset's fourth edge) or after the release, as the specification gives for
the write's time. HOLD_CYCLES may exceed the bench's count by up to 2 only
when that edge falls inside the reset, where the bench stops counting first.

Results
-------

Runs at 1.1 GHz with sign-off's bench (``--only lock,design,bench``):

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - split_types 4 and 12
     - reset_core 8
     - Other runs
   * - bench_17_before
     - b1b98e2
     - BENCH FAIL
     - BENCH FAIL, 27 errors
     - BENCH PASS
   * - bench_17_assert
     - b1b98e2 with the assertion alone
     - BENCH FAIL
     - stopped by ``snapshot_data_held``
     - BENCH PASS
   * - bench_17_after
     - 875c1df
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS

From bench_17_before::

  age limit 100 applied after 330 epochs with ageing off: bank 1 bin left 412 cycles after the command
  age limit 100 applied after 266 epochs with ageing off: bank 0 bin left 1442 cycles after the command

From bench_17_assert::

  %Error: rsu_ring.sv:291: Assertion failed in rsu_tb.dut.u_ring.snapshot_data_held: 'assert' failed.

The reset there started 6 cycles after the snapshot write. Without the
assertion the count check fails alone: resets at offsets 0 to 9 (6 cycles)
and 0 to 6 (7 to 20 cycles) returned all-zero counts, and snapshots written
inside a reset were started at once (STATUS 0x04 where the snapshot had to be
pending).

With the repair the same bins leave 34 to 49 cycles after the command at
1.1 GHz and 39 to 45 at 1.2 GHz, and the sweep reports::

  snapshot cut by a core reset of 6 cycles at offsets 0 to 50: 5 held the counts of the clear
  snapshot cut by a core reset of 7 to 20 cycles at offsets 0 to 50: 4 held the counts of the clear

``make bench`` at 72978a0 passed every run at both grades (47 and 48 s for
each grade's step). Simulated time rose from 2.00 to 2.95 s at 1.1 GHz and
from 2.01 to 2.86 s at 1.2 GHz, mostly in ``reset_core`` (0.15 to 0.92 s).
With the repair, mutants caught 29 of 30 and 18 of 20 in control logic, and
coverage reached 663 of 663 lines and 235 of 235 branches, the same with the
bench of 1.6. The repaired netlist draws a new set of mutants, whose one
survivor in the general draw is the bank 2 read gate held open
(runs/mutant_survivors.rst, section "14: read gate held open").

Not reached
-----------

A snapshot written up to three ring cycles after the reset's clear edge may
give the counts from before the reset. No trial landed there: every write
inside a reset came 8 or more core cycles after the clear and completed
after the release. That branch of the check is written but was not
exercised.
