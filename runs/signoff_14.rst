Release 1.4 sign-off: the release layout and the compact derivative
===================================================================

signoff_14_record: three configurations from an empty build folder
-------------------------------------------------------------------

``make signoff RECORD=1 JOBS=8 THREADS=4`` in a fresh clone of commit
c284968 with ``build`` linked to an empty folder. It synthesized and laid out
the release, signed off ``rsu`` and ``rsu_1200`` with the own checks at each
period and the macro clock check, compared the release layout with
``runs/release_13.sha256``, then synthesized and laid out the derivative and
signed it off with its own checks. It took 130.2 minutes and exited 0.
Runs/signoff.csv came out unchanged for all three, since every recorded
figure equals the committed one.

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

The own checks gave the release's figures of release 1.3 at both periods
(SLVT 5.92%, insertion 207.9 to 256.8 ps, skew 49.0 ps, clock-path transition
48.8/43.0/41.1 ps, scan enable 15,832 pins, depth 16, hold +58.4/+18.1 ps,
reset from all-X and scan shift pass, macro clocks 16 of 16) and the
derivative's of its closing run:

.. code-block:: text

   SLVT share 4.26% of 59824 logic instances (judged); spare instances 680, 1.14%
   SS     func   14333  1045    16    192.7    247.8    55.1    46.2    24.5    235.6    242.1     -6.5
   clock-path slew SS func: 17527 pins, 0 over, worst 60.0 ps; TT 51.6 ps; FF 49.0 ps
   scan_enable_report: 15808 enable pins, depth 14, 1023 buffers, largest fanout 24, hold 66.3 ps (SS), 25.2 ps (FF)
   reset_x: PASS; scan: 8 chains pass, 16 macro clock pins, 0 errors; MACRO CLOCKS PASS

The derivative's rebuilt DEF and GDS match ``runs/compact_14.sha256``
(``scripts/base_checksum.py check`` on the clone, exit 0), so the layout of
the closing run signoff_14_compact is the one that the committed files
build.

The commits after c284968 change documents and records, the ECO flow
(equivalence before routing) and the CI target list. None of them is read by
``make signoff``.

signoff_14_release and handoff_14_record
----------------------------------------

On the same clone, ``signoff run signoff/rsu_compact.toml --release -j 8
--out build/compact/signoff/release`` took 32.6 minutes:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rsu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` then built both layouts' views in 5.3 minutes and read them
back: 2,932 arcs a corner on each (worst -4.43 ps on the release, -5.14 ps on
the derivative, both within the 3 ps or 2% rule), the trial top reached 751
of 751 pins of each abstract with no router violation, and the ECO base check
refused the derivative's DEF. The release grades were not run again at the
release bars here. Their layout is the one of signoff_13_release, which
passed them.
