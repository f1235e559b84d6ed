Release 1.5 sign-off: both layouts unchanged, shift models and the derivative's ECO
====================================================================================

signoff_15_record: three configurations from an empty build folder
-------------------------------------------------------------------

``make signoff RECORD=1 JOBS=8`` in a fresh clone of commit bdc9dc7 with
``build`` linked to an empty folder. It laid out the release, signed off
``rsu`` and ``rsu_1200`` with the own checks at each period and the macro
clock check, compared the release layout with ``runs/release_13.sha256``,
then laid out the derivative, signed it off with its own checks and, new in
this release, compared it with ``runs/compact_14.sha256``. It took 141.3
minutes (a CI trial ran beside it for 21.6 of them) and exited 0.
runs/signoff.csv came out unchanged.

.. code-block:: text

   SIGNOFF PASS rsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=19289 power_mw=62.914 period_ns=0.909 setup_slack_ns=0.13721 hold_slack_ns=0.011303 block_power_mw=38.914
   SIGNOFF PASS rsu_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=19289 power_mw=68.478 period_ns=0.833 setup_slack_ns=0.061213 hold_slack_ns=0.011303 block_power_mw=42.078
   base_checksum: DEF build/pnr/final.def is the released final.def (sha256 53ee32daae6deac1...)
   base_checksum: GDS build/pnr/final.gds is the released final.gds (sha256 5c6b23885fee81a9...)
   SIGNOFF PASS rsu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=17321 core_area_um2=15900 cell_area_um2=9143.7 power_mw=62.924 period_ns=0.909
     setup_slack_ns=0.063103 hold_slack_ns=0.012499 block_power_mw=38.924
   base_checksum: DEF build/compact/pnr/final.def is the released final.def (sha256 99bbdb4491c57d59...)
   base_checksum: GDS build/compact/pnr/final.gds is the released final.gds (sha256 28dde5ccdc4dfbef...)

The own checks gave the figures of release 1.4 on both layouts:

.. code-block:: text

   release:    SLVT share 5.92% of 58498 logic instances (judged)
               SS func 14333 1066 16 207.9 256.8 49.0 39.7 15.5 249.6 253.9 -4.2
               clock-path slew SS func: 17515 pins, 0 over, worst 48.8 ps at clkbuf_2_0_0_core_clk/A
               scan_enable_report: 15832 enable pins, depth 16, 1035 buffers, hold 58.4 ps (SS), 18.1 ps (FF)
   derivative: SLVT share 4.26% of 59824 logic instances (judged)
               SS func 14333 1045 16 192.7 247.8 55.1 46.2 24.5 235.6 242.1 -6.5
               clock-path slew SS func: 17527 pins, 0 over, worst 60.0 ps at clkbuf_leaf_76_core_clk/A
               scan_enable_report: 15808 enable pins, depth 14, 1023 buffers, hold 66.3 ps (SS), 25.2 ps (FF)
   both:       reset_x: PASS; scan: 8 chains, 0 of 128 bits wrong; macro clocks 16 pins, 0 errors; MACRO CLOCKS PASS

The commits after bdc9dc7 change the hand-off views, the ECO flow, two report
targets, documents, records and the CI list. ``make signoff`` reads none of
them.

handoff_15: views of both layouts with the shift models
-------------------------------------------------------

On the same clone, brought to commit 6716c2c, ``make handoff`` built both
layouts' views in 8.2 minutes and read them back with sign-off's extraction:

.. code-block:: text

   release    arcs SS: 2932 compared in 18 port groups, worst scan_out[4]/core_clk/late/rise (-4.43)
              arcs shift SS: 2940 compared in 20 port groups, worst scan_out[4]/core_clk/late/rise (-4.43)
              TT -2.67, FF -1.91 ps in both modes
              block pins reached 751 of 751, router violations 0
   derivative arcs SS: 2932 compared in 18 port groups, worst scan_out[7]/ring_clk/late/rise (-5.14)
              arcs shift SS: 2940 compared in 20 port groups, worst scan_out[7]/ring_clk/late/rise (-5.14)
              TT -3.20, FF -2.16 ps in both modes
              block pins reached 751 of 751, router violations 0
   eco-base-cases: each layout's base check refused the other layout

The shift models add the eight ``scan_en`` arcs to the func models' port
groups and lose the resets' setup arcs, which are exceptions in func mode
(doc/integration.rst, section "Shift-mode models").

eco_trial_15_release: the release's trial ECO signed off again
--------------------------------------------------------------

In a fresh clone of commit 6716c2c, ``make layout`` and ``make eco
ECO=trial`` rebuilt the release layout and its trial ECO (7.4 minutes), with
the routed DEF of release 1.3 (sha256 4822fcce...). Both equivalence jobs
proved the rewired netlist (16 s and 64 s). ``make eco-signoff ECO=trial
JOBS=8`` then took 40.3 minutes:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 385 s
   PASS  record       23 of 23 items passed, 0 s
   figures: ... synth_cells=48220 die_area_um2=19289 power_mw=68.479 period_ns=0.833
     setup_slack_ns=0.058787 hold_slack_ns=0.011303 block_power_mw=42.079
   SIGNOFF PASS rsu-eco-trial: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal those of eco_trial_13 (setup +58.8 ps at 1.2 GHz, hold
+11.3 ps at FF).
