Trial ECO on the release 1.3 layout
===================================

The trial change of ``eco/trial`` (the record input opens one edge after the
other outputs after every core reset, through a new register
``ready_armed``, and the drain's bank pointer resets to 4) was ported to the
1.3 layout, the one with gated SRAM port clocks. The RTL patch and the
trial's bench are unchanged. The spares and nets were chosen on the layout of
commit 0d186c5 (closing trial 3) and each net was identified by tracing its
cone, not by its name. The release layout (commit 9426563, trial 4) differs
from it only from the tree stage on, so the placement, the spares and the
synthesized nets are the same, and the patch was applied to it unchanged
(section Release layout below). It is made with ``make eco ECO=trial`` and
is never released.

``make eco`` checks its base against runs/release_13.sha256, the release
layout's DEF and GDS.

Netlist changes since 1.2
-------------------------

The 1.2 patch cannot be reused by name. Two of its nets still exist on 1.3
with the same function (``_014435_``, the synchroniser's QN, and
``_014015_``, drain_rst_n's QN). Three of its names now denote unrelated logic
(``net8828`` is a hold buffer's output into a scan input at the west edge,
``_029416_`` an AND2 output at (119.1, 7.0), ``_049316_`` an INVx2 at
(50.0, 48.6)), and ``scan_link_1_52735`` is gone. The patch check would have
accepted the old patch onto those names.

Synthesis also built the two patched cones differently:

- rec_ready is an AND4x2 (``_048831_``, at 30.4, 55.4) of close_q's QN,
  open_q (rebuffer1393 inverts its QN), the output enable and hold_q's QN. Its
  output drives the port buffer and the NAND2 with rec_valid that gives the
  input unit's accept, so the input unit sees the change through the same
  gate. The output enable flop sits on the east edge (164.7, 52.9), and
  the wire that runs west to the AND4 carries the output enable itself
  (INVx3 rebuffer3523 at 122.9, 55.6), where 1.2 had its inverse into an
  OR3. An inverted copy (``net1390``, INVx1 rebuffer1390 at 93.6, 55.4)
  branches off that wire into a scan input.
- bank_pointer[2]'s D is made by the OAI22 ``_062916_`` beside the flop. Its
  A inputs are the pointer's own QN (``_001651_``) and ``_029619_``, a NAND2
  of ``net4002`` and the drain's reset. Its B inputs are the OAI211 at the
  end of the pointer's critical path and another NAND2 with the reset. The D
  has 69.5 ps of setup slack on the 1.3 layout at the flow's extraction,
  where the 1.2 layout had 177.0 ps at sign-off's.

Patch
-----

.. list-table::
   :header-rows: 1

   * - Spare
     - Cluster, place (um)
     - Function
   * - spare_c17_dff_0 (SDFHx1)
     - 17, 32.454 56.160
     - ``ready_armed``, on its core_clk leaf and scan chain as in the base,
       beside rec_ready's AND4 (30.4, 55.4)
   * - spare_c20_and2_0 (AND2x2)
     - 20, 95.742 56.700
     - D of ``ready_armed``: core_reset_sync_n and output_enable, as the AND
       of the synchroniser's output after its INVx4 (``_029626_``) and
       ``net1391``, the output enable after its INVx6 on the westward wire
       (release layout; the first port used a NOR2, see Release layout)
   * - spare_c17_nor2_0 (NOR2x1)
     - 17, 33.210 56.700
     - open_q and ready_armed into the AND4's B input in place of open_q,
       as the NOR of open_q's QN ``_014014_`` and ready_armed's QN
       ``scan_link_1_52251``. rec_ready and the accept then carry
       ``output_enable & ready_armed``, and rebuffer1393 keeps no load
   * - spare_c30_ao22_0 (AO22x1)
     - 30, 137.862 78.030
     - both A inputs of the OAI22 ``_062916_``: ``(A1 | A2) & drain_rst_n``
       from ``_001651_``, ``_029619_`` and the reset ``net1396``, so the
       OAI22 gives 1 (reset value 1) while the drain is in reset

The trial takes four spares in three clusters, one of them a flop. Both
NOR2s make the AND of two signals from their inverses, because near each
gate only the inverses are at hand (flop QNs and ``net1390``). The AO22 keeps
the change off the pointer's critical input (B1 of the OAI22), and the A
inputs have 127.7 ps (A2) and 588.3 ps (A1) of setup slack in the base.

A first patch followed the 1.2 port for the pointer, with spare_c21_or2_0 of
the old D and drain_rst_n's QN in front of the flop. The OAI22xp5 then
drove 23 um to cluster 21 and the OR2 back, and the stage reported:

.. code-block:: text

   metal_eco setup, slow corner:
   worst slack max -28.5
   ...
     1    4.2  154.2   78.8  976.2 ^ _062916_/Y (OAI22xp5_ASAP7_75t_R)
     1    3.8   32.3   56.5 1032.8 ^ spare_c21_or2_0/Y (OR2x2_ASAP7_75t_L)
                            -28.5   slack (VIOLATED)

That patch was replaced by the AO22 before any further step.

Results
-------

``make eco ECO=trial``: the base DEF matched runs/release_13.sha256, 4 spares
were claimed, 14 nets got new pins (the three tie nets and ``net1393``, which
loses its only load, included) and 14 nets were rerouted. The change added
+151.9 um of wire, detailed routing left no violation and the antenna check
found none. Shapes changed on M1 to M7 and V1 to V6 (M1 14, V1 14, M2 14,
V2 12, M3 12, V3 8, M4 8, V4 6, M5 6, V5 6, M6 6, V6 5, M7 5 nets). No
special net changed, and no cell was added, removed, resized or moved. A
second run gave the same DEF.

.. code-block:: text

   eco_patch: 4 spares claimed in clusters 17 20 30, 14 nets change
   note: net net1393 keeps its driver rebuffer1393/Y and has no load left
   metal_eco: 14 nets changed, 14 rerouted
   wire length: base 363164.7 um, eco 363316.6 um, added +151.9 um

The figures below are on the flow's own extraction, the finish stage's for
the base and the ECO stage's for the trial, with propagated clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 layout
     - Trial ECO
   * - Setup, worst, SS
     - +44.1 ps
     - +44.1 ps
   * - Hold, worst, FF
     - +10.6 ps
     - +10.6 ps
   * - Setup at rec_ready, SS
     - +93.1 ps
     - +92.1 ps
   * - Hold at rec_ready, FF
     - +51.0 ps
     - +46.4 ps
   * - Setup at bank_pointer[2]'s D, SS
     - +69.5 ps
     - +56.1 ps
   * - Hold at bank_pointer[2]'s D, FF
     - +53.4 ps
     - +55.8 ps
   * - Setup and hold at ready_armed's D
     - none
     - +470.0 ps, +73.5 ps

rec_ready loses 1.0 ps, since the output enable's path into the AND4 is
untouched and only the open_q input passes the new NOR2. The pointer's D
loses 13.4 ps through the AO22. Both keep more than the 15 ps ECO reserve of
the closure plan (Ray sorting unit: clock tree, routing and finish, section
Release 1.2: closing at 833 ps, Plan).

Checks
------

- ``make eco-bench eco-bench-cases eco-cases``: the patched RTL passes the
  three runs with its checker and probes, the checkers refuse the release
  RTL, the probes refuse both bad patches, and every bad ECO patch and the
  changed base are refused.
- The ECO's layout netlist (final.v) ran in the simulator, without timing,
  under the trial's bench top with the release bench and the checker
  (reset_core seed 8, reset_both seed 10, flush seed 6): BENCH PASS and no
  error, with 13, 43 and 1 resets checked. The base's final.v passes the
  release bench in the same runs and fails the checker on every reset.
- In the reset_both run a scratch top, which reads the pointer flops' QN by
  hierarchy, found bank_pointer at 4 after all 43 drain reset releases on the
  ECO netlist and at 0 on the base.
- The equivalence job for the placed netlist, pointed at the ECO's final.v
  and the patched RTL, gave no answer after 14 minutes, having paired almost
  no registers. The same job on the base's final.v and the release RTL ended
  the same way, so the job does not reach a routed netlist, and the
  layout's equivalence is left to sign-off.

Release layout
--------------

On the release layout (a worktree at commit 180fb66, where the layout was
built again) ``make eco ECO=trial`` found the base to be the released
one, claimed the same four spares and changed 15 nets:

.. code-block:: text

   base_checksum: DEF build/pnr/final.def is the released final.def (sha256 53ee32daae6deac1...)
   eco_patch: 4 spares claimed in clusters 17 20 30, 15 nets change
   note: net net1393 keeps its driver rebuffer1393/Y and has no load left
   metal_eco: 15 nets changed, 15 rerouted
   worst slack max 44.3
   worst slack min 11.6
   wire length: base 363215.0 um, eco 363443.6 um, added +228.6 um

The one net more is ``net3636``. On this layout the OAI22's A1 input comes
from the pointer's QN through two inverters (rebuffer3635 and
rebuffer3636), where trial 3 had ``_001651_`` itself, so the patch's
disconnect of A1 takes a load off ``net3636``. The AO22 takes ``_001651_``
directly, which is the same signal. Shapes changed on M1 to M7 and V1 to V6
only, no special net changed and no cell moved. ``make eco-bench
eco-bench-cases eco-cases`` passed on it.

Sign-off
--------

``make eco-signoff ECO=trial RECORD=1`` on that worktree (run eco_trial_13,
44 minutes) failed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 370 s
   PASS  frozen       11 of 11 items passed, 405 s
   FAIL  gatesim      12 of 24 items passed, 545 s
         fail final/test=workload,seed=1: ... trial: rec_ready 1 after edge 4 of the core reset release, expected low until edge 5
   FAIL  equiv        4 of 6 items passed, 698 s
         fail outputs: 1 of 181 outputs differ from the synthesised netlist: rec_ready
   FAIL  rtl          4 of 6 items passed, 1069 s
   ERROR power, ir    (no power figure, since the workload failed on the final netlist)
   SIGNOFF FAIL rsu-eco-trial (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir, goals

Cause: the patch names ``net1390`` as the inverse of the output enable. On
the trial-3 layout it was; on the release layout the repair after the tree
built the chain differently (output_enable's QN ``_014012_``, then rebuffer1391,
rebuffer1383 and rebuffer1390), so ``net1390`` carries the output enable
itself and ``ready_armed``'s D became core_reset_sync_n and not
output_enable. ``net1383`` is the inverse on this layout. The RTL-level ECO
benches cannot see this, since they run the patched RTL, and the netlist
simulation that caught nothing on trial 3 was not repeated on the release
layout before the sign-off run. The AO22 part was checked on this layout
(``net3636`` is the pointer's QN through two inverters, ``net1396`` is
drain_rst_n) and the rec_ready NOR2's inputs are the same nets.

Two fixes followed, each through ``make eco ECO=trial`` on the same base:

- the NOR2 on ``net1383`` (the inverse on this layout): functionally right,
  but the INVx1 that drives ``net1383`` then carried the long wire to
  cluster 20 with a 204 ps transition, and the stage's setup fell to
  -10.4 ps on the output enable's other paths; stopped before sign-off;
- an AND2 (spare_c20_and2_0) of ``_029626_``, the synchroniser's output
  after its INVx4, and ``net1391``, the output enable after its INVx6: both
  drivers are strong, 15 nets changed, +190.8 um of wire, and the stage ends
  at setup +44.4 ps and hold +11.6 ps, as the base.

``make eco-signoff ECO=trial RECORD=1`` on the AND2 patch (run
eco_trial_13_signoff2, 42 minutes at -j 14):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 379 s
   PASS  slack        36 of 36 items passed, 389 s
   PASS  frozen       11 of 11 items passed, 454 s
   PASS  rtl          6 of 6 items passed, 644 s
   PASS  gatesim      24 of 24 items passed, 742 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=68.479 period_ns=0.833 setup_slack_ns=0.058787 hold_slack_ns=0.011303 ... block_power_mw=42.079
   SIGNOFF PASS rsu-eco-trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen was judged against the release base at 1.2 GHz (11 of 11: ports,
clock tree, placement, base layers, pins, pin order, outline, V7 to M9
unchanged), and the ECO's row of runs/signoff.csv was renewed. Setup falls
from +61.2 to +58.8 ps, hold stays +11.3 ps, block power 42.08 mW. The
lesson is recorded in the open items: a patch's nets must be traced again on
the layout it is applied to, and the ECO flow has no netlist-level check of
the patch's function before sign-off.
