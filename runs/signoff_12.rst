Release 1.2 sign-off: one layout at two grades
==============================================

The layout that the 1.1 flow builds at 833 ps (commit 8028957; runs
closure_12) was signed off at the 1.2 GHz grade, then at both grades at the
release bars with the figures recorded.

signoff_12: the 1.2 GHz grade
-----------------------------

``signoff run signoff/rsu_1200.toml -j 8 --out build/signoff/rsu_1200`` on the
layout of commit 8028957, then ``make own-checks GRADE=rsu_1200``,
``make port-slack``, ``make leakage`` and ``make handoff`` on the same layout.
The run took 29 minutes, most of it in the sdc, clocks and exceptions checks.
It failed only on record, as runs/signoff.csv had no row for rsu_1200 yet.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 202 s
   PASS  electrical   13 of 13 items passed, 200 s
   PASS  ir           2 of 2 items passed, 1008 s
   PASS  clocks       16 of 16 items passed, 1739 s
   PASS  sdc          21 of 21 items passed, 1740 s
   PASS  goals        4 of 4 items passed, 0 s
         period_ns 0.833 (at most 0.8335); bench_records_per_kcycle 3593 (at least 3500)
   FAIL  record       error run: runs/signoff.csv has no row for rsu_1200: run once with --record, and commit it
   figures: ... power_mw=100.72 period_ns=0.833 setup_slack_ns=0.064637 hold_slack_ns=0.006854 ...
   SIGNOFF FAIL rsu_1200 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

   cell_audit: SLVT share 11.79% of 58752 logic instances (judged), 680 spares (1.16%), off-list 0, PASS
   clock_report: SS func, insertion 203.4 to 256.3 ps, skew 52.9 ps (36.9 ps without the gate pins), PASS
   clock-path slew SS func: limits core_clk 70, ring_clk 70, 19045 pins, 0 over, worst 66.1 ps at macro_clkbuf_34929/Y
   scan_enable_report: 15787 enable pins, depth 11, 1022 buffers, largest fanout 24, setup 3151.5 ps, hold 79.8 ps (SS)
   scan_enable_report: 15787 enable pins, depth 11, 1022 buffers, largest fanout 24, setup 3920.0 ps, hold 28.9 ps (FF)
   reset_x: PASS (synthesized and final netlists)
   scan: chains 0 to 6 2047 flops (inverted), chain 7 416, 0 of 128 bits wrong each
   handoff: views read back at SS, TT and FF, four standalone constraint files (two a grade) read by
            the plain timer; top trial: block pins reached 751 of 751, router violations 0

Slack by mode and corner, in ps (estimate on SRAM paths):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup, hold
     - TT setup, hold
     - FF setup, hold
   * - func
     - +64.6, +21.7
     - +172.1, +15.1
     - +225.7, +6.9
   * - shift
     - +560.9, +21.7
     - +634.1, +15.1
     - +675.5, +6.9

The worst hold at FF, +6.9 ps, is into wdata_in[60] of bank 1's SRAM, against
the view's 50 ps hold (estimate); between registers the worst is +8.6 ps
(a FIFO write pointer into a FIFO slot), then +9.0 ps on ring_in_valid.

Power on the workload at TT, 833 ps: 100.72 mW as sign-off counts it, of which
79.20 mW in the SRAMs with 3.3 mW added to each for the drop. Taken apart:
logic 21.5 mW, the SRAM view's own power 52.8 mW, the drop adder 26.4 mW, so
the block draws 74.3 mW. Leakage 1.13 mW, 1.03 mW of it in the SRAMs; of the
logic's 93.9 uW, the SLVT cells (11.79% of logic instances) leak 81.8 uW
(87%; ``make leakage``). IR drop 1.78% on VDD and 1.55% on VSS under the
adder. All power and drop figures are estimates.

signoff_12_record: both grades from an empty build folder
---------------------------------------------------------

A fresh clone of commit e1fc254, with ``build`` a link to an empty folder.

1. ``make signoff RECORD=1 RELEASE=1 JOBS=8`` built the layout from the
   committed files in 3.2 minutes, synthesis included. Its DEF had the
   checksum of runs/release_12.sha256. Its GDS differed from the recorded
   one only in the date records of the library and cell headers (BGNLIB and
   BGNSTR), compared record by record. Both sign-off calls then stopped at
   once: ``SIGNOFF ERROR: CI and releases compare figures with the record;
   write it in a run of your own``.
2. ``make signoff RECORD=1 JOBS=8`` on the same build folder signed off both
   grades with ``--record`` and ran the own checks after each, on that grade's
   parasitics and period.

.. code-block:: text

   signoff run signoff/rsu.toml --record --out build/signoff/rsu
   PASS  sdc          21 of 21 items passed, 1503 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... bench_records_per_kcycle=3625 ... power_mw=92.302 period_ns=0.909 setup_slack_ns=0.14064 hold_slack_ns=0.006854 ...
   SIGNOFF PASS rsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   cell_audit: PASS; clock_report: PASS; scan_enable_report: hold 79.8 ps (SS), 28.9 ps (FF); reset_x: PASS; scan: 8 chains, 0 bits wrong

The 1.1 GHz grade on the 1.2 layout, in ps (estimate on SRAM paths):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup, hold
     - TT setup, hold
     - FF setup, hold
   * - func
     - +140.6, +21.7
     - +248.1, +15.1
     - +301.7, +6.9
   * - shift
     - +636.9, +21.7
     - +710.1, +15.1
     - +751.5, +6.9

Power at TT, 909 ps: 92.30 mW as sign-off counts it, 72.47 mW of it in the
SRAMs with 3 mW added to each; logic 19.8 mW, the view's own SRAM power
48.5 mW, the adder 24.0 mW, so the block draws 68.3 mW. IR drop 1.63% on VDD
and 1.42% on VSS. Bench 3,625 records per 1,000 cycles.

.. code-block:: text

   signoff run signoff/rsu_1200.toml --record --out build/signoff/rsu_1200
   PASS  slack        36 of 36 items passed, 329 s
   PASS  clocks       16 of 16 items passed, 1415 s
   PASS  sdc          21 of 21 items passed, 1416 s
   figures: ... bench_records_per_kcycle=3593 ... power_mw=100.72 period_ns=0.833 setup_slack_ns=0.064637 hold_slack_ns=0.006854 ...
   SIGNOFF PASS rsu_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   cell_audit: PASS; clock_report: PASS; scan_enable_report: hold 79.8 ps (SS), 28.9 ps (FF); reset_x: PASS; scan: 8 chains, 0 bits wrong

The 1.2 GHz figures equal those of signoff_12 above. The second call took
49.9 minutes for both grades with their own checks, and exited 0.
runs/signoff.csv now holds the rows of both grades and of the trial ECO.

signoff_12_release
------------------

``signoff run signoff/rsu_1200.toml --release -j 8`` on the same clone, with
the renewed runs/signoff.csv, after the record runs. It took 20.6 minutes.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   figures: ... bench_records_per_kcycle=3593 ... power_mw=100.72 period_ns=0.833 setup_slack_ns=0.064637 hold_slack_ns=0.006854 ...
   SIGNOFF PASS rsu_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/rsu.toml --release -j 8`` on the same clone after it:

.. code-block:: text

   figures: ... bench_records_per_kcycle=3625 ... period_ns=0.909 ...
   SIGNOFF PASS rsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
