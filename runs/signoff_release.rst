Release run from an empty build folder: SIGNOFF PASS
====================================================

Commit 64a3e5c was cloned afresh, its ``build/`` linked to an empty folder,
and ``make signoff JOBS=8`` rebuilt everything from the committed files:
synthesis, layout to GDS, the whole sign-off run (which compared its figures
with runs/signoff.csv) and the own checks. ``make handoff`` then built and
read back the views, and ``signoff run signoff/rsu.toml --release`` ran on the
same build. The later commits change documents only.

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS rsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   cell_audit: SLVT share 9.43% of 57866 logic instances (judged), PASS
   clock_report: PASS
   scan_enable_report: ... setup 3321.6 ps, hold 71.4 ps (SS); ... hold 28.5 ps (FF)
   reset_x: PASS (synthesized and final netlists, 4 packets in 16 beats)
   scan: eight chains, 0 of 128 bits wrong each
   views: 753 pins, 2,932 arcs a corner (worst -5.2 ps at SS), both constraint files read: PASS

   signoff run signoff/rsu.toml --release
   SIGNOFF PASS rsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout, synthesis to views, sign-off and own checks took 19.8 minutes, and
the release run 16.7 minutes, on eight jobs. The figures equal those of
signoff_closing, so the flow rebuilds that layout exactly.

Not applicable, as sign-off states: frozen (no ECO), antenna (the kit has no
antenna rules), rebuilt (no committed views), levels (one level), faults (no
fault listed).
