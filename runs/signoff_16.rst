Release 1.6 sign-off: both layouts unchanged, CI in lanes
=========================================================

signoff_16_record: three configurations from an empty build folder
-------------------------------------------------------------------

``make signoff RECORD=1 JOBS=8`` in a fresh clone of commit e25b4a2 with
``build`` linked to an empty folder. Commits after e25b4a2 change documents
and run records only. The run laid out the release, signed off ``rsu`` and
``rsu_1200`` with the own checks at each period and the macro clock check,
compared the release layout with ``runs/release_13.sha256``, then laid out
the derivative, signed it off with its own checks and compared it with
``runs/compact_14.sha256``. It took 127 minutes and exited 0. A CI run
(ci_16_c) shared the machine for 11 of them. runs/signoff.csv came out
unchanged, since every figure equalled the recorded one.

.. code-block:: text

   SIGNOFF PASS rsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=19289 power_mw=62.914 period_ns=0.909 setup_slack_ns=0.13721 hold_slack_ns=0.011303 block_power_mw=38.914
   SIGNOFF PASS rsu_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=19289 power_mw=68.478 period_ns=0.833 setup_slack_ns=0.061213 hold_slack_ns=0.011303 block_power_mw=42.078
   macro clocks: build/pnr/final.v, 8 macros of fakeregfile_128x64, 16 of 16 clock pins gated by their own bank's enable, 0 missed
   base_checksum: DEF build/pnr/final.def is the released final.def (sha256 53ee32daae6deac1...)
   base_checksum: GDS build/pnr/final.gds is the released final.gds (sha256 5c6b23885fee81a9...)
   SIGNOFF PASS rsu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=17321 core_area_um2=15900 cell_area_um2=9143.7 power_mw=62.924 period_ns=0.909
     setup_slack_ns=0.063103 hold_slack_ns=0.012499 block_power_mw=38.924
   macro clocks: build/compact/pnr/final.v, 8 macros of fakeregfile_128x64, 16 of 16 clock pins gated by their own bank's enable, 0 missed
   base_checksum: DEF build/compact/pnr/final.def is the released final.def (sha256 99bbdb4491c57d59...)
   base_checksum: GDS build/compact/pnr/final.gds is the released final.gds (sha256 28dde5ccdc4dfbef...)

The own checks gave the figures of release 1.5 on both layouts, at each
period:

.. code-block:: text

   release:    SLVT share 5.92% of 58498 logic instances (judged)
               clock-path slew SS func: 17515 pins, 0 over, worst 48.8 ps at clkbuf_2_0_0_core_clk/A
               scan_enable_report: 15832 enable pins, depth 16, 1035 buffers, hold 58.4 ps (SS), 18.1 ps (FF)
               scan: macro clocks, 16 pins, 2175 shift and 16 capture cycles, 16 pins closed after shift, 0 errors
   derivative: SLVT share 4.26% of 59824 logic instances (judged)
               clock-path slew SS func: 17527 pins, 0 over, worst 60.0 ps at clkbuf_leaf_76_core_clk/A
               scan_enable_report: 15808 enable pins, depth 14, 1023 buffers, hold 66.3 ps (SS), 25.2 ps (FF)
               scan: macro clocks, 16 pins, 2175 shift and 16 capture cycles, 16 pins closed after shift, 0 errors

Sign-off's mutant run still lists the three control survivors of release
1.5 (runs/mutant_survivors.rst), and its drc deck ran on 44 of the 216
windows.

.. list-table:: Figures, unchanged from release 1.5
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Block power, TT (estimate)
     - Die
   * - ``rsu_1200``, 833 ps
     - +61.2 ps
     - +11.3 ps
     - 42.08 mW
     - 19,289 um2
   * - ``rsu``, 909 ps
     - +137.2 ps
     - +11.3 ps
     - 38.91 mW
     - 19,289 um2
   * - ``rsu_compact``, 909 ps
     - +63.1 ps
     - +12.5 ps
     - 38.92 mW
     - 17,321 um2

handoff_16: views of both layouts
---------------------------------

On the same clone, ``make views top-trial`` built the release's views (246 s)
and ``make handoff`` then checked them again, built the derivative's and ran
the ECO base cases (279 s). Both passed, with sign-off's extraction, and gave
the figures of handoff_15:

.. code-block:: text

   release:    arcs SS: 2932 compared in 18 port groups, worst scan_out[4]/core_clk/late/rise model 452.79 ps, layout 457.22 ps (-4.43)
               arcs shift SS: 2940 compared in 20 port groups, worst scan_out[4]/core_clk/late/rise model 452.79 ps, layout 457.22 ps (-4.43)
               block pins reached 751 of 751, router violations 0
   derivative: arcs SS: 2932 compared in 18 port groups, worst scan_out[7]/ring_clk/late/rise model 394.94 ps, layout 400.08 ps (-5.14)
               arcs shift SS: 2940 compared in 20 port groups, worst scan_out[7]/ring_clk/late/rise model 394.94 ps, layout 400.08 ps (-5.14)
               block pins reached 751 of 751, router violations 0
   eco-base-cases: each layout's base check refused the other layout

signoff_16_release: the release bars on both grades
---------------------------------------------------

On the same clone, after the record run, ``signoff run signoff/GRADE.toml
--release`` was run for ``rsu_1200`` (36 minutes) and then ``rsu`` (41
minutes), each with its own ``--out``. Sign-off refuses ``--record`` and
``--release`` in one run, so these are separate calls. The release grades
had last met the release bars at 1.3 on the same layout.

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rsu_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative's release run was not repeated. It passed at 1.4
(signoff_14_release) on the same layout.
