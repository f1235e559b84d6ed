Release 1.1 from an empty build folder
======================================

A fresh clone of commit 5be1d22 with an empty build folder ran, one after the
other:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Minutes
   * - ``make signoff JOBS=8``
     - SIGNOFF PASS, 28 passed, record 22 of 22 equal to ``signoff_11``; own
       checks pass
     - 18.6
   * - ``make handoff``
     - views read back, top trial 751 of 751 pins, 0 router violations
     - 0.9
   * - ``signoff run signoff/rsu.toml --release -j 8``
     - SIGNOFF PASS, 28 passed, record included
     - 17.9
   * - ``make eco-signoff ECO=trial``
     - SIGNOFF PASS rsu-eco-trial, 29 passed, frozen 11 of 11, record 22 of 22
       equal to ``eco_trial``
     - 16.6

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rsu-eco-trial: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The rebuilt layout gave the figures of ``signoff_11`` exactly (setup
+69.6 ps, hold +9.3 ps, 93.5 mW), and the trial ECO those of ``eco_trial``.
The lock check is not applicable in a clone outside the project folder,
where the locked originals are not present; it passes in the project
folder. CI (``.ci/run``) passed in a clean clone of the same commit with an
empty HOME in 7.1 minutes, while these runs went on. Later commits change
documents only.
