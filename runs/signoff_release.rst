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

Second release run
------------------

The trial top route then changed how the abstract's pin lanes are cut
(runs/top_route_trial.rst), which changes the views but not the layout. The
same steps were repeated on a fresh clone of commit 2b75807, with
``make handoff`` now ending in the trial top route:

.. code-block:: text

   make signoff:   SIGNOFF PASS rsu: 29 passed (record 22 of 22), own checks pass
   make handoff:   views PASS (753 pins, 2,932 arcs a corner); top trial:
                   block pins reached 751 of 751, router violations 0
   signoff run signoff/rsu.toml --release: SIGNOFF PASS rsu: 29 passed

The figures of both runs equal those of signoff_closing.

Not applicable, as sign-off states: frozen (no ECO), antenna (the kit has no
antenna rules), rebuilt (no committed views), levels (one level), faults (no
fault listed).
