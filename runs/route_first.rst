First route: SRAM pin access
============================

The first placed design (SRAM columns at 33.102, 63.504, 93.906 and
124.308 um) was taken through ``make route``. Global routing ended without
overflow, but detailed routing stopped after six rounds with 858 violations,
and the count no longer fell.

.. code-block:: text

   Violations left: 451 Metal Spacing on M4, 190 Short on M4, 124 Lef58EolKeepOut on M4,
   60 Lef58SpacingEndOfLine on M4, 13 Cut Spacing on V5, 11 Cut Spacing on V4, ...
   20 at ( 63.46 23.09 ) - ( 63.60 24.41 ): pins or wires hemmed in by obstructions or supply wires

All but three lay on the west pin faces of columns 1 and 3 (649 at x = 63,
206 at x = 124). The shorts were signal wires against the SRAM's VDD and VSS
strips on M4, 0.048 um inside the edge. A second trial that moved columns 1 to
3 by 0.054, 0.108 and 0.162 um cleared column 2 but not 1 and 3, so the M3
grid was not the cause.

Cause
-----

A pin is reached from an M5 track (offset 0.012, pitch 0.048 um). Columns 0
and 2 had their nearest track 0.018 and 0.006 um west of the edge, so the via
sat on the pin's outer half. Columns 1 and 3 had tracks 0.024 um either side
of the edge (and the trial's 0.006 um inside), so every via reached into the
gap between the pin and the supply strips.

Fix
---

Every column was put on column 0's phase, ``(x - 0.012) mod 0.048 = 0.018``,
with a pitch of 71 x 0.432 um: 33.102, 63.774, 94.446 and 125.118 um. The
floorplan script's column snap needs that change. For this run the generated
slot table was edited by hand.

.. list-table::
   :header-rows: 1

   * - Columns (um)
     - Overflow
     - DRC after detailed route
     - Rows between halos
   * - 33.102, 63.504, 93.906, 124.308
     - 0
     - 858
     - 18.04 um
   * - 33.102, 63.558, 94.014, 124.470
     - 0
     - 1,318
     - 17.99 to 18.09 um
   * - 33.102, 63.774, 94.446, 125.118
     - 0
     - 0
     - 18.31 um

Not checked in this run: the floorplan check on the moved columns, which
needs the floorplan script's own change first.
