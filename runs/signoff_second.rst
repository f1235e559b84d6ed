Second whole sign-off run
=========================

After the first run, the ignored record bits and the crossings were listed in
the sign-off configuration, the SRAM grid's M5 to M8 stacks were cut to eight
rows (runs/drc_m6.rst) and the clock gates were copied onto their leaf nets
(runs/cts_gates.rst). The layout was rebuilt from an empty build folder at
commit c83abdb and given to ``signoff run signoff/rsu.toml -j 10 --record``,
then to the own checks. The whole sequence took 14.8 minutes.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 76 pins over; worst g_bank[7].u_bank.local_cycle[8]$_DFF_P_/SE
                0.3325 ns (at most 0.32), ...
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF FAIL rsu (not signed off): 27 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, func, SS
     - +37.7 ps
     - +34.6 ps
   * - Hold slack, FF
     - +6.4 ps
     - +8.6 ps
   * - DRC markers beyond a stock block's
     - 11
     - 0
   * - Static IR drop (estimate)
     - 1.43 %
     - 1.63 %
   * - core_clk skew at SS with clock-gate pins (own report)
     - 106.4 ps
     - 64.4 ps
   * - core_clk insertion at SS (own report)
     - 161 to 268 ps
     - 215 to 280 ps
   * - SLVT share without fill and taps (own audit)
     - 10.6 %
     - 22.3 %
   * - Placed cells
     - 56,991
     - 56,270

Cause of the slew miss: the scan-enable tree's leaf nets in bank 7 were
repaired against the global-route estimate, and extraction came out about 4%
slower, 12 ps over the limit on 76 SE pins. Repair on the global routes now
keeps a 10% slew margin (flow/route.tcl).

Not checked here: the SLVT share grew with the clock-gate copies and the
repair that followed; it stays under the 32% limit.
