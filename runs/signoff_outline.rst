First sign-off on the 1.5:1 die: FAIL
=====================================

The die was fixed at 170.100 x 113.400 um (1.5:1, 51.9% at the floorplan),
shift mode began to time ``scan_en`` as an input of both clocks, and the
global-route stage gained a hold repair in shift mode. The layout of commit
0c8a944 was given to ``signoff run signoff/rsu.toml -j 8``, and the own checks
ran on the same layout. The run took 15.8 minutes.

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
         fail crossings/shift: core_clk to ring_clk: no bound on the paths to
         u_ring.counter_copy[0][0]$_DFF_P_/SE, ... and 422 more; ring_clk to core_clk:
         no bound on the paths to bank_rst_n[0]$_DFF_P_/SE, ... and 14904 more
   OPEN  goals        2 of 3 items passed
         error bench_max_accept_to_write_cycles: this run measured no figure ...
   FAIL  record       17 of 21 items passed
         fail setup_slack_ns: 0.036492, recorded as 0.074083 (within 0.0182)
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL rsu (not signed off): 26 passed; failed: constrained, record; open: goals

Causes and fixes
----------------

- Crossings. The constraints had false paths from ``scan_en`` against one
  clock to the other clock's enable pins, so that each enable pin is timed
  against its own clock only. Sign-off reads those paths as clock crossings
  and wants a bound, which a false path overrides. They are now bounded at
  5 ns (half the shift period) with ``set_max_delay -ignore_clock_latency``
  and keep no hold check. ``signoff run --only constrained`` then passed
  (19 of 19).
- Record. The recorded figures were those of the old outline. The closing run
  records them again.
- Goals. The acceptance-to-write figure was not yet printed by the bench. The
  bench now prints it (9 cycles, limit 11).
- IR drop. The check passed, but VDD dropped 13.99 mV (1.998%) against the
  14 mV limit, at a clock buffer beside bank 4, west of the macro column. The
  M7 straps under the mesh were 10.8 um apart for each net, and the strap that
  would cross the macro column is cut at its halo, so the rows between the
  halo and the last full strap (21.6 um) were fed from one end over 10.4 um.
  The macro columns moved 0.86 um east with the new outline, which lengthened
  those rows. The M7 straps now run at 5.4 um, and ``signoff run --only ir``
  on the rebuilt layout read 11.40 mV (1.63%), now at the SRAMs' own supply
  pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - After the fixes
   * - VDD drop, estimate
     - 13.99 mV, 1.998%
     - 11.40 mV, 1.63%
   * - VSS drop, estimate
     - 9.94 mV, 1.42%
     - 9.91 mV, 1.42%
   * - Setup slack, func, SS
     - +36.5 ps
     - see runs/signoff_closing.rst
   * - Hold slack, FF
     - +9.0 ps
     - see runs/signoff_closing.rst

The other figures of this run (passed): hold at the scan-enable pins +33.2 ps
at FF, clock latency 249 ps and skew 27.3 ps (sign-off's registers), power
93.1 mW at TT (estimate), 57,713 placed cells, 63.3% utilisation after
routing.
