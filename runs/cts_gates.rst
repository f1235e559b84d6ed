Clock gate pins in the skew budget
==================================

The core_clk budget is 350 ps of insertion and 80 ps of skew at SS, taken over
the flops, the 16 SRAM clock pins and the clock gates' own CLK pins. The
layout was rebuilt from the netlist in a folder of its own and judged with the
clock report. Figures are at SS and read the flow's extracted parasitics
(``final.spef`` for every corner) unless noted.

Cause
-----

Before the change the flops and SRAM pins spread over 33 ps, but the gate pins
came as early as 161 ps:

.. code-block:: text

   SS func 14257 flops, 336 gates, 16 macro pins: ins 161.0 to 267.4, skew 106.4, no gate 33.2
   FAIL SS func: skew 106.4 ps over 80 (g_bank[2].u_bank.g_lane[2].u_fifo.g_slot[2].u_gate.u_icg/CLK
   to g_bank[0].u_bank.candidate_onehot[10]$_DFFE_PP_/CLK)

The tree builder balances the flops behind a gate and treats the gate as
part of the path. About 200 of the 336 core_clk gates have more flops than one
leaf cluster (37-flop FIFO slots, 64-flop packet-buffer words and the key-lane
and input gates up to 256), and each got one or two buffer levels below it.
Their pins were 60 to 100 ps ahead of their own flops. The 128 stamp gates
(8 flops each) drove their flops directly and were 25 to 45 ps ahead.

Upsizing the gates before the tree was tried first (ICGx2 to ICGx5 by flop
count). The builder still put the same buffers under them, and the gate pins
moved by less than 5 ps. Leaving the gated nets out of the tree
(``-skip_nets``) made the gates drive their flops directly, but the flops of
one gate are placed up to 70 um apart, so those nets reached 291 ps of slew
and the flops spread over 58 ps.

Fix
---

After the first tree each gate with buffers below it is copied onto every leaf
net of its subtree, in place of the leaf buffer's cluster driver, and the
original gate is removed. The copies are ICGx3 (up to 12 flops) or ICGx5, in
LVT, and share their original's ENA and SE nets. The tree is then built again,
and the builder now sees 743 gates that each drive one compact cluster. The
gate pins then lie one gate delay (20 to 55 ps on the placement estimate)
ahead of their flops.

.. code-block:: text

   clock gates: 209 moved to the leaves as 627 copies
   SS func 14257 flops, 743 gates, 16 macro pins: ins 213.6 to 278.9, skew 65.3, no gate 33.7
   clock_report: PASS

The 209 include the ring_clk gates, which gain as well. One further round of moves and builds, for the three copies whose clusters the
second tree split again, gave 76.9 ps on the tree estimate and was dropped.

Results
-------

Both layouts were built from the same netlist and placement settings. Setup
is at SS and hold at FF, from the finish stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Gate pins at SS (ps)
     - 161.0 to 228.4
     - 213.6 to 245.9
   * - Insertion at SS (ps)
     - 161.0 to 267.4
     - 213.6 to 278.9
   * - Skew at SS, with gate pins (ps)
     - 106.4
     - 65.3
   * - Skew at SS, flops and SRAM pins (ps)
     - 33.2
     - 33.7
   * - Skew at SS, placement estimate (ps)
     - 113.2
     - 65.7
   * - SRAM advance at SS (ps)
     - 11.9
     - 4.9
   * - Skew at TT and FF (ps)
     - 77.6, 63.2
     - 47.7, 37.9
   * - ring_clk skew at SS (ps)
     - 90.7
     - 38.6
   * - Setup WNS (ps)
     - +46.6
     - +25.4
   * - Hold WNS (ps)
     - +5.7
     - +9.6
   * - Cells, SLVT share
     - 56,837, 4.1%
     - 56,118, 6.7%
   * - Area (um2)
     - 11,176
     - 11,177

Detailed routing ends with no violations, and the floorplan check passes.

Open points
-----------

- Setup fell from +46.6 to +25.4 ps. The worst path is now the 32-bit counter
  in ``u_ring.u_core`` (counter[7][1] to counter[7][31]), on ungated flops, so
  it is a repair outcome rather than a clock effect. It has not been looked
  into and should be before sign-off.
- The gate copies change the netlist after placement. The equivalence check
  of the routed netlist has not been run, and neither has the scan shift
  simulation on it.
- The sign-off run was not made, since its configuration names the team's
  layout and takes no variable for the DEF. The figures above use the flow's
  own extraction, not sign-off's parasitics.
- The earliest gate pin (213.6 ps) is a FIFO slot copy whose 27 flops the
  second tree split again, so it still has a buffer below it. Without it the
  earliest pins are the 8-flop stamp gates, which were left alone (218.2 ps),
  and the skew would be 60.7 ps.
