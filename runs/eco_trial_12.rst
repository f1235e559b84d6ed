Trial ECO on the release 1.2 layout
===================================

The trial change of ``eco/trial`` (the record input opens one edge after the
other outputs after every core reset, through a new register
``ready_armed``, and the drain's bank pointer resets to 4) was ported to the
1.2 layout (commit 8028957, the layout of signoff_12). The 1.1 patch named
nets of the 1.1 database, so the spares and nets were chosen again on the 1.2
DEF, and the RTL patch and the trial's bench are unchanged. It was made with
``make eco ECO=trial`` and signed off at the 1.2 GHz grade with
``signoff run signoff/rsu_eco.toml -D eco=trial -D base=build/pnr/final --record``.
It is never released.

On the 1.2 layout synthesis builds rec_ready as a NOR2 of an OR3, with the
output enable's inverse buffered into the OR3 (rebuffer9687, net8828), where
the 1.1 netlist had a NOR4. The patch takes net8828 where the 1.1 patch took
the NOR4's input.

Patch
-----

.. list-table::
   :header-rows: 1

   * - Spare
     - Cluster, place (um)
     - Function
   * - spare_c17_dff_0 (SDFHx1)
     - 17, 32.454 56.160
     - ``ready_armed``, on its core_clk leaf and scan chain as in the base;
       beside rec_ready's OR3 (30.6, 57.0)
   * - spare_c20_nor2_0 (NOR2x1)
     - 20, 94.986 56.700
     - D of ``ready_armed``: core_reset_sync_n and output_enable, from the
       synchroniser's QN (its flop at 90.2, 45.1) and net8828, which passes
       the cluster on its way west
   * - spare_c17_or2_0 (OR2x2)
     - 17, 32.454 56.970
     - inverted input-open signal into rec_ready's OR3 in place of net8828;
       through the NOR2 it also gates the input unit's accept
   * - spare_c21_or2_0 (OR2x2)
     - 21, 114.804 56.970
     - D of ``bank_pointer[2]`` (flop at 124.6, 62.9): the old D or the
       drain's reset, from drain_rst_n's QN (reset value 1)

Four spares in three clusters, one of them a flop. The flop sits by rec_ready
so that its output, on the port path, stays short; its D has a whole cycle.

Before the patch, ``make eco`` compared the base DEF with
runs/release_12.sha256 and found it to be the released one.

Results
-------

``make eco ECO=trial``: 4 spares claimed, 11 nets with new pins (the three tie
nets included), 11 nets rerouted, +129.5 um of wire, detailed routing with no
violation; shapes changed on M1 to M7 and V1 to V6 (M1 11, V1 11, M2 11, V2 10,
M3 10, V3 8, M4 8, V4 5, M5 5, V5 4, M6 4, V6 3, M7 3 nets), no special net
changed, no cell added, removed, resized or moved. The stage's own timing:
setup +59.0 ps at SS and hold +8.3 ps at FF, as on the base.

Sign-off, run eco_trial_12: ``SIGNOFF PASS rsu-eco-trial: 29 passed``, with
``frozen`` judged (11 of 11: ports, clock tree, placement, base layers, pins,
pin order, outline, and V7, M8, V8 and M9 unchanged) and the new row recorded
in runs/signoff.csv. Equivalence and the RTL check ran against the patched
RTL, and the bench against the trial's bench top.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 202 s
   PASS  frozen       11 of 11 items passed, 217 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=100.72 period_ns=0.833 setup_slack_ns=0.065145 hold_slack_ns=0.006854 ...
   SIGNOFF PASS rsu-eco-trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff_12)
     - Trial ECO (eco_trial_12)
   * - Setup, func, SS
     - +64.6 ps
     - +65.1 ps
   * - Hold, FF
     - +6.9 ps (into an SRAM, estimate)
     - +6.9 ps
   * - Setup at rec_ready, SS (``make port-slack`` method)
     - +115.9 ps
     - +83.1 ps
   * - Setup at bank_pointer[2]'s D, SS
     - +177.0 ps
     - +116.0 ps
   * - Power, TT (estimate)
     - 100.72 mW
     - 100.72 mW

The trial costs rec_ready 32.8 ps: the buffered inverse of the output enable
now drives the NOR2 in cluster 20 and the OR2 in cluster 17 as well, and the
OR2 sits in the path. The reserve of the closure plan, 15 ps on the patched
paths, holds with 83.1 ps left; the ECO needed no 1.1 GHz fallback and nothing
of it is pending. The setup and hold figures of the two runs differ only on
paths the patch touched.
