M6 width at the SRAM grid stacks
================================

The first whole sign-off run failed DRC on one rule that stock blocks do not
break, M6.W.2 (a horizontal M6 shape may be at most 640 nm tall). All 11
markers lay over the SRAM columns, each 54 nm wide and 1.536 um tall.

.. code-block:: text

   FAIL  drc   3 of 4 items passed, 489 s
         fail rule/M6.W.2: 11 of 'Max. vertical width of M6 : 640nm' at (69.51, 10.80) in rsu,
         (70.71, 16.20) in rsu, (69.51, 97.20) in rsu and 8 more; stock blocks have none

Cause
-----

The shapes around the first marker were read from the GDS. There was no
second M6 shape nearby, so nothing merged. The marker is the M6 pad of one
macro grid stack from an M5 strap to an M8 strap. The grid generator filled
the whole crossing of the 0.12 um M5 strap with the 1.6 um M8 strap, which
gave 14 rows of cuts at 0.114 um on V5, V6 and V7 and an M6 pad of
0.054 x 1.536 um. M6 is horizontal on this kit, so the pad's height is its
width. Every one of the 168 stacks broke the rule. A flat run of the rule on
the whole GDS found 168 markers, and sign-off found 11 because its deck ran
on 41 of the die's 204 windows.

Fix
---

The connection from M5 to M8 in the macro grid now has ``-cut_pitch 0.078
-max_rows 8``. Each stack keeps eight cuts on each via layer and an M6 pad of
0.600 um. The height is not an even multiple of the 64 nm minimum width, so
M6.W.3 stays clean too. The pitch leaves 46 nm between cuts, as in the core
grid's stacks, against the 45 nm that V6 and V7 need.

Five rows at 0.114 um were tried first. DRC was clean, but the SRAMs' supply
drop rose from 7.6 to 14.7 mV, and the ir check failed at 2.10% on VDD.
The cuts of V5 (11.8 ohm) and of V6 and V7 (8.2 ohm) carry each macro's
13 mA, so the number of cuts in a stack matters here.

Results
-------

Both runs rebuilt the layout with ``make layout`` and ran sign-off with
``--only drc,grid,macros,routing,ir``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (14 rows at 0.114 um)
     - Five rows at 0.114 um
     - After (8 rows at 0.078 um)
   * - M6.W.2 markers, sign-off windows
     - 11
     - 0
     - 0
   * - M6.W.2 markers, flat on the whole GDS
     - 168
     - 0
     - 0
   * - IR drop VDD
     - 1.43% (10.0 mV, clock buffer)
     - 2.10% (14.7 mV, SRAM)
     - 1.63% (11.4 mV, SRAM)
   * - IR drop VSS
     - 1.28%
     -
     - 1.42% (9.9 mV, SRAM)
   * - Worst SRAM supply drop, VDD
     - 7.6 mV
     - 14.7 mV
     - 11.4 mV
   * - grid, macros, routing
     - pass
     - pass
     - pass
   * - Router violations
     - 0
     - 0
     - 0

.. code-block:: text

   PASS  grid         7 of 7 items passed, 42 s
   PASS  macros       7 of 7 items passed, 49 s
   PASS  routing      6 of 6 items passed, 312 s
   FAIL  drc          3 of 4 items passed, 402 s
         fail pending/rule/M6.W.2: nothing fails under the pending row rsu:drc:rule/M6.W.2: remove the row
         note: 43897 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 425 s
   figures: ir_drop_pct=1.635 drc_violations=0 router_violations=0

Because sign-off samples the windows, the deck's rules for M5 to V8 were
also run flat on the whole GDS before and after. After the fix only rules
that stock blocks break are left, each with the same or fewer markers
(M5.S.5 644 to 572, V5.M6.AUX.2 16 to 10, V7.M8.AUX.2 294 to 288, M5.W.2,
V4.M5.AUX.2 and V6.M7.AUX.2 unchanged), and M6.W.2 fell from 168 to 0.

The only drc failure left is the pending row for M6.W.2, which must be
removed now that the rule passes. The rules below M5 were not run flat, and
timing was not checked, because the change touches only the macro grid above
M5. The layout was built with the clock tree script as it stood in the
working tree at the time.
