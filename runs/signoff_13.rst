Release 1.3 sign-off: the gated layout at two grades
====================================================

The layout of commit 9426563 (runs closure_13, trial 4) was signed off at
both grades from an empty build folder, then at the release bars.

signoff_13_record: both grades from an empty build folder
----------------------------------------------------------

``make signoff RECORD=1`` in a fresh clone of commit 6287f63 with ``build``
linked to an empty folder: synthesis, layout, then for each grade
``signoff run signoff/GRADE.toml -j 8 --record`` and
``make own-checks GRADE=GRADE``, and last the macro clock check on the
routed netlist. It took 99.7 minutes with other runs beside it. The rebuilt
DEF is the one of trial 4 (sha256 53ee32da...c880), and its GDS, written
without time stamps, is the one in runs/release_13.sha256. A second build of
the layout in another build folder, for the trial ECO, gave the same DEF and
GDS checksums (sha256 5c6b2388...a3df for the GDS).

.. code-block:: text

   SIGNOFF PASS rsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=62.914 period_ns=0.909 setup_slack_ns=0.13721 hold_slack_ns=0.011303 ... block_power_mw=38.914
   SIGNOFF PASS rsu_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=68.478 period_ns=0.833 setup_slack_ns=0.061213 hold_slack_ns=0.011303 ... block_power_mw=42.078
   PASS  goals        4 of 4 items passed
         block_power_mw 42.078 (at most 44.0); bench_max_accept_to_write_cycles 9 (at most 11)
   PASS  ir           drop/VDD 1.0164 % (at most 2), drop/VSS 0.88286 % (at most 2)    [rsu_1200]
   PASS  ir           drop/VDD 0.93229 %, drop/VSS 0.80543 %                          [rsu]

   cell_audit: SLVT share 5.92% of 58498 logic instances (judged), 680 spares (1.16%), PASS
   clock_report: SS func, insertion 207.9 to 256.8 ps, skew 49.0 ps (15.5 ps without the gate pins), PASS
   clock-path slew SS func: 17515 pins, 0 over, worst 48.8 ps; TT 43.0 ps; FF 41.1 ps
   scan_enable_report: 15832 enable pins, depth 16, 1035 buffers, largest fanout 24, hold 58.4 ps (SS), 18.1 ps (FF)
   reset_x: PASS (synthesized and final netlists)
   scan: chains 0 to 6 2047 flops (inverted), chain 7 416, 0 of 128 bits wrong each
   scan: macro clocks, 16 pins, 2175 shift and 16 capture cycles, 16 pins closed after shift, 0 errors
   macro clocks: build/pnr/final.v, 8 macros, 16 of 16 clock pins gated by their own bank's enable, 0 missed

The own checks ran at both periods with the same results, as they judge the
one layout. record is N/A in both runs, since --record writes the figures to
runs/signoff.csv (committed as 0e2b9ca) instead of comparing them.

Slack by mode and corner at 833 ps, in ps (estimate on SRAM paths; at 909 ps
setup is +137.2 at SS, +245.9 at TT and +291.7 at FF, hold the same):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup, hold
     - TT setup, hold
     - FF setup, hold
   * - func
     - +61.2, +33.3
     - +182.7, +19.3
     - +237.0, +11.3
   * - shift
     - +535.1, +33.3
     - +611.1, +19.3
     - +653.6, +11.3

The worst setup at SS is the offer search in bank 0 (count[8] into
search_pointer[3]); the worst hold at FF, +11.3 ps, is a scan link between
two input-stage registers (origin_q into signs_q's SI).

.. list-table:: Release 1.2 against 1.3 at 1.2 GHz
   :header-rows: 1

   * - Figure
     - signoff_12
     - signoff_13_record
   * - Setup at SS
     - +64.6 ps
     - +61.2 ps
   * - Hold at FF
     - +6.9 ps
     - +11.3 ps
   * - Skew, every sink, SS
     - 52.9 ps
     - 49.0 ps
   * - Insertion, SS
     - 203 to 256 ps
     - 208 to 257 ps
   * - Placed cells
     - 58,752
     - 58,498
   * - SLVT share
     - 11.79%
     - 5.92%
   * - IR drop, VDD
     - 1.78%
     - 1.02%
   * - Block power, workload window
     - 75.90 mW (base12_rsu_1200)
     - 42.08 mW

signoff_13_release: both grades at the release bars
---------------------------------------------------

``signoff run signoff/GRADE.toml --release`` on the same clone after pulling
commit 0e2b9ca, which holds the record of signoff_13_record (records and
documents only since 6287f63), each into its own folder, one at a time.
Nothing may be open at the release bars, and record compares the run's
figures with runs/signoff.csv.

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   figures: ... power_mw=68.478 period_ns=0.833 setup_slack_ns=0.061213 hold_slack_ns=0.011303 ... block_power_mw=42.078
   SIGNOFF PASS rsu_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   figures: ... power_mw=62.914 period_ns=0.909 setup_slack_ns=0.13721 hold_slack_ns=0.011303 ... block_power_mw=38.914
   SIGNOFF PASS rsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.2 GHz run took 57 minutes beside the CI run, the 1.1 GHz run 45
minutes alone at -j 14.

handoff_13: hand-off views
--------------------------

``make handoff`` on the same clone, on the parasitics of signoff_13_record:

.. code-block:: text

   arcs SS: 2932 compared, worst scan_out[4]/core_clk/late/rise model 452.79 ps, layout 457.22 ps (-4.43)
   arcs TT: 2932 compared, worst scan_out[4]/core_clk/early/rise model 280.11 ps, layout 282.78 ps (-2.67)
   arcs FF: 2932 compared, worst scan_out[4]/core_clk/early/rise model 222.31 ps, layout 224.22 ps (-1.91)
   block pins reached 751 of 751, router violations 0

Each corner's timing model is written in a session of its own, so the fast
view does not carry the slow corner's delays.
