First whole sign-off run
========================

The layout rebuilt from an empty build folder at commit 80c51ad (``make
layout``, 84 s) was given to the whole sign-off run, ``signoff run
signoff/rsu.toml -j 10``, which took 12.5 minutes. The own checks ran after it
on the same layout.

Result
------

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 12 unread inputs not listed under [[allow]] ...: rec_data[120], ...
   PASS  equiv        6 of 6 items passed
   PASS  macros       7 of 7 items passed
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 296 crossings with no [[crossing]] entry: core_rst_n ...
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/M6.W.2: 11 of 'Max. vertical width of M6 : 640nm' at (69.51, 10.80) ...
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF FAIL rsu (not signed off): 25 passed; failed: structure, crossings, drc, record

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +37.7 ps
   * - Hold slack, func, FF / SS
     - +6.4 ps / +30.6 ps
   * - Clock latency, skew (sign-off's registers)
     - 234 ps, 28.4 ps
   * - Clock-pin slew at TT
     - 27.8 ps
   * - Cells (synthesis, placed)
     - 48,199, 56,991
   * - Core, die
     - 162.756 x 109.080 um, 168.156 x 114.480 um
   * - Utilisation after routing
     - 63.0 %
   * - Router violations
     - 0
   * - Power (workload, TT)
     - 91.4 mW, of which 72.5 mW in the SRAMs (estimate)
   * - Static IR drop
     - 1.43 % (10.0 mV, estimate)
   * - Records per 1,000 cycles
     - 3,625
   * - Mutants caught, all and control
     - 30 of 30, 18 of 20
   * - Line and branch coverage
     - 100 %, 100 %

The SRAMs have a typical-only timing view and no power figure of their own
beyond 3 mW each, so every path through them and the power and drop figures
are estimates.

Own checks on the same layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Off-list instances
     - 0 (250,645 standard-cell instances with fill and taps)
   * - SLVT share
     - 10.6 % of instances without fill and taps
   * - Reset from all-X (synthesis and final netlists)
     - pass, no control output unknown
   * - Scan shift through the eight chains
     - pass, 2,036 or 2,037 flops on chains 0 to 6 and 412 on chain 7
   * - core_clk insertion at SS
     - 161 to 268 ps (limit 350)
   * - core_clk skew at SS, flops and SRAM pins
     - 32.3 ps
   * - core_clk skew at SS, with the clock gates' own pins
     - 106.4 ps, over the 80 ps budget

Follow-up
---------

- Structure: the ignored bits 122:120 of every lane are now listed under
  ``[[allow]]``, and the crossings have entries of their own. Both checks pass
  in a run of their own (``--only crossings,structure``).
- DRC: the 11 M6 markers sit over SRAM columns 1 and 2 where M8 straps cross
  the macro grid's stacks; the grid is being changed.
- The clock gates' pins arrive 40 to 110 ps ahead of their flops, because the
  tree builder takes the gates as part of the tree. The gated branches are
  being made shallower.
- record: the figures file runs/signoff.csv is written by a recorded run once
  the open items are closed.
