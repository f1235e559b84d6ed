Whole sign-off run: SIGNOFF PASS
================================

The third run (layout of commit 5cd1e2a)
failed slew on 167 test-enable pins: the clock-gate copies share one scan
enable, repair had left a 90-load inverter on it, and repair does not touch a
net that case analysis holds constant. Repair now lifts the scan enable's case
and bounds fanout at 24 (flow/cts.tcl, flow/route.tcl). The layout was then
rebuilt at commit 81d79f0 and given to ``signoff run signoff/rsu.toml -j 10 --record``, and the
own checks ran on the same layout. The sign-off run took 13.4 minutes.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS rsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv holds the recorded figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +74.1 ps (estimate on SRAM paths)
   * - Hold slack, FF / SS
     - +8.8 ps / +28.7 ps
   * - Clock latency, skew, clock-pin slew (sign-off's registers)
     - 245 ps, 31.8 ps, 28.5 ps
   * - core_clk at SS, own report
     - insertion 216 to 280 ps, skew 63.4 ps with the clock-gate pins, 32.5 ps
       over flops and SRAM pins, SRAMs 3.7 ps ahead of the flops' mean
   * - Cells, synthesis and placed
     - 48,199 and 56,746
   * - Utilisation after routing
     - 63.1 %
   * - Off-list instances, SLVT share (own audit)
     - 0, 26.2 % of instances without fill and taps
   * - Power on the workload, TT
     - 93.1 mW, of which 72.5 mW in the SRAMs (estimate)
   * - Static IR drop
     - 1.63 % (11.4 mV, estimate)
   * - Records per 1,000 cycles
     - 3,625
   * - Mutants, coverage
     - 30 of 30 and 18 of 20, 100 % of lines and branches
   * - Reset from all-X, scan shift through eight chains
     - pass, pass

Weak points: the SLVT share rose from 10.6 % to 26.2 % with the clock-gate
copies and the repairs after them, inside the 32 % limit but with little
room. Hold at FF has 8.8 ps. The SRAM figures rest on its typical-only view.
