First finished layout and sign-off timing
=========================================

The current netlist (14,665 scan flops, 339 clock gates) was taken from the
floorplan to GDS with ``make finish gds final-image``, with the SRAM columns
moved as the first route's record describes and an SRAM clock advance of
10 ps. All stages together took 71 s of wall time. Sign-off then ran the
slack, electrical and clocks checks on ``final.def`` and ``final.gds``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - floorplan, grid, scan swap
     - 2 s
   * - placement
     - 9 s
   * - cts (tree, SRAM clocks, repair)
     - 18 s
   * - route (global, repair, detailed)
     - 15 s
   * - finish (fill, outputs, extraction)
     - 12 s
   * - GDS merge, picture
     - 10 s, 6 s
   * - sign-off slack, electrical, clocks
     - 141 s, 140 s, 738 s

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, extracted
     - Sign-off
   * - Setup WNS, func, SS
     - +21.8 ps
     - +37.4 ps
   * - Hold WNS, FF
     - +8.0 ps
     - +7.4 ps
   * - core_clk latency
     - 256 ps mean, 266 ps max
     - 239 ps (SS mean arrival)
   * - Clock skew
     - 35 ps (flops and SRAM pins)
     - 21.2 ps
   * - Port skew
     -
     - 7.5 ps
   * - Clock slew at registers
     -
     - 30.8 ps
   * - Router violations, overflow
     - 0, 0
     -

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 140 s
   PASS  slack        36 of 36 items passed, 141 s
   PASS  clocks       16 of 16 items passed, 738 s
   figures: period_ns=0.909 setup_slack_ns=0.037376 hold_slack_ns=0.00744

An earlier run of the same flow with a 20 ps advance, on the netlist before
it, gave +51.0 ps setup and +8.9 ps hold at sign-off, against +32.7 ps and
+9.5 ps in the flow. Our own setup figure is therefore about 18 ps pessimistic
at SS, and hold agrees within 1 ps. The current run agrees the same way
(+21.8 against +37.4 ps, +8.0 against +7.4 ps).

The timing ECO stage was not needed here. It was run once on a scratch copy of the
same design to prove the stage: at a hold margin of 10 ps it added 1,170 hold
buffers for 23 ends, routed 2,337 changed nets to no violations, and the
finish stage from its database gave +21.8 ps setup and +11.9 ps hold. Not checked here: drc, lvs, routing, power and
IR drop at sign-off, and the clock gates' own pins against the 80 ps skew
budget (108 ps when they are counted).
