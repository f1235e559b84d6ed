Closing the compact derivative at 909 ps
========================================

Two runs on the floorplan of the feasibility run, each ``make layout
LAYOUT=compact`` in ``build/compact`` at four threads. The tree stage, SRAM
port gates, spare plan and every setting but the outline, band split, ring
spare area and hold margin are release 1.3's. Flow slack is the finish
stage's own timing on its own extraction.

Run 1: the release's margins
----------------------------

Commit 5f88dfa, hold margin 13 ps and setup margin 40 ps as in the release.
The layout reached GDS in 2.1 minutes with no routing violation.

.. code-block:: text

   final setup, slow corner: worst slack max 57.7
   final hold, fast corner:  worst slack min 9.6
   clock core_clk: 15386 sinks, SS insertion mean 232.6 max 246.6 skew 56.7, FF skew 28.3
   cells 58176 (taps and fill 121256), SLVT 3946, 6.8%

Sign-off's timing alone (``signoff run signoff/rsu_compact.toml --only
slack,electrical``, run compact_quick_1) read setup +73.8 ps and hold
+9.46 ps at FF, on the scan link into ``g_bank[4].u_bank.read_data[7]``. That
passes the +9.3 ps goal by 0.16 ps, which leaves nothing for a later change.
The SRAM data pins kept +15.4 ps (estimate). The flow's repair had stopped
3.4 ps short of its own margin, as in the release.

Fix: the hold margin of the derivative goes from 13 to 16 ps
(``HOLD_MARGIN`` in ``flow/compact.mk``). Setup had 58 ps of room on the flow's
estimate, so the added buffers could be afforded.

Run 2: hold margin 16 ps
------------------------

Commit 7899412. GDS in 2.4 minutes, no routing violation.

.. code-block:: text

   global route after the tree: 71 gcell edges exceed the adjusted capacity by 73 tracks; all have free tracks
   Tightest area (104.9, 28.5) (107.2, 30.8) um: 99% of what detailed routing can fill
   final setup, slow corner: worst slack max 50.6
   final hold, fast corner:  worst slack min 12.8
   cells 59592 (taps and fill 118680), SLVT 2546, 4.3%
   Design area 11489 um^2 72% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Flow setup at SS (ps)
     - +57.7
     - +50.6
   * - Flow hold at FF (ps)
     - +9.6
     - +12.8
   * - Sign-off hold at FF (ps)
     - +9.46
     - +12.5
   * - Cells (logic instances)
     - 58,176
     - 59,592
   * - SLVT share
     - 6.8%
     - 4.3%
   * - Design area (um2, macros included)
     - 11,408
     - 11,489

The hold margin cost 1,416 buffers and 81 um2. Routed, the cells fill 73.9%
of the free rows (west band 76.0%, east 75.3%, channel 74.5%, gaps 71.2% and
70.6%), against 63.4% in the release.

The macros land 4 to 22 ps after their aim, as the tree nets near them are
sparse (the correcting passes end 14.1, 13.9, 20.1, 19.5, 12.6, 4.3, 22.1 and
13.9 ps late). The clock report reads the SRAMs 6.5 ps after the flops' mean
at SS instead of 5 ps ahead. Hold into the SRAM data pins is +17.3 ps at FF
(estimate), so the advance was left at 5 ps.

Sign-off of run 2
-----------------

``make signoff LAYOUT=compact RECORD=1`` (run signoff_14_compact, 41.1
minutes, eight jobs) gave SIGNOFF PASS rsu_compact with 28 checks passed,
and wrote the derivative's first row of ``runs/signoff.csv``. The own checks
first failed to start (the clock and scan-enable reports found no design
file, since the tool make include skipped the grade settings once the
derivative had named its grade). After the fix in commit dd46b27 they ran on
the same layout and parasitics and passed.

.. code-block:: text

   figures: die_area_um2=17321 core_area_um2=15900 cell_area_um2=9143.7 power_mw=62.924 period_ns=0.909
     setup_slack_ns=0.063103 hold_slack_ns=0.012499 block_power_mw=38.924
   drop/VDD 0.90457 % (at most 2), drop/VSS 0.81057 % (at most 2)
   SIGNOFF PASS rsu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SS     func   14333  1045    16    192.7    247.8    55.1    46.2    24.5    235.6    242.1     -6.5
   clock-path slew: worst 60.0 ps at SS, 51.6 ps at TT, 49.0 ps at FF, 0 of 17527 pins over 70 ps
   scan_enable_report: 15808 enable pins, depth 14, 1023 buffers, largest fanout 24, setup 3306.6 ps, hold 66.3 ps (SS), 25.2 ps (FF)
   SLVT share 4.26% of 59824 logic instances; spare instances 680, 1.14%
   MACRO CLOCKS PASS; reset_x: PASS; scan: 8 chains, 0 of 128 bits wrong; macro clocks 16 pins, 0 errors

Not run on this layout: the release run (``--release``), which comes from the
record run of the landing commit.

Clock-path transition
---------------------

The derivative's worst clock-path transition is 60.0 ps at SS, against
48.8 ps in the release. We read it with ``make net-report LAYOUT=compact
NET_SPEF=build/compact/signoff/rsu_compact/parasitics/SS.spef
NET_DETACH="macro_clkbuf_24200 macro_clkbuf_34201" NET_LIST='clknet_4_*'``, and
the release with ``make net-report NET_LIST='clknet_4_*'
NET_SPEF=build/signoff/rsu_1200/parasitics/SS.spef`` (run clock_net_15, on the
clone of signoff_15_record at commit 6716c2c, with sign-off's extraction of
each layout). The worst pin, ``clkbuf_leaf_76_core_clk/A``, sits on a
level-4 branch net of the register tree.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Net
     - ``clknet_4_8__f_core_clk``
   * - Driver
     - ``clkbuf_4_8__f_core_clk`` (BUFx16f_ASAP7_75t_L) at (103.2, 78.3) um,
       in the gap east of bank 2
   * - Loads
     - 13: eleven tree buffers from (80.3, 63.2) to (112.0, 104.5) um, and the
       SRAM clock buffers of banks 2 and 3 (``macro_clkbuf_24200``,
       ``macro_clkbuf_34201``, BUFx12) at (83.5, 102.3) and (114.3, 103.4) um
   * - Wire
     - 135.0 um routed
   * - Load at SS, TT, FF
     - 43.23, 45.23, 48.26 fF
   * - Slew at the driver, worst load
     - 47.1 and 60.0 ps at SS, 51.6 ps at TT, 49.0 ps at FF

The cause is in the tree stage, in two parts. First, the derivative's tree
has heavier level-4 nets. Its five heaviest drive 11 to 14 loads and carry
38.6 to 45.2 fF at SS, where the release's five heaviest drive 9 to 11 loads
and carry 26.7 to 33.1 fF. Second,
after the tree is built, each SRAM's clock
buffer is hung on the tree net, among the 25 nearest, whose arrival comes
closest to the aim, with no bound on how many SRAM buffers one net takes or on
the load it then carries. In the release each of the eight buffers chose a
net of its own. In the derivative the buffers of banks 2 and 3 both chose
``clknet_4_8__f_core_clk`` (37.7 and 42.1 um from its driver), and those of
banks 6 and 7 both chose ``clknet_4_10__f_core_clk``. Nothing resizes the
branch driver afterwards. With the placement estimate, the two SRAM buffers
add 5.5 fF and about 8 ps to the worst load:

.. code-block:: text

   estimate as built: clkbuf_leaf_76_core_clk/A slew 58.0 ps, 44.85 fF
   estimate without macro_clkbuf_24200, macro_clkbuf_34201: clkbuf_leaf_76_core_clk/A slew 49.9 ps, 39.31 fF

The remaining 50 ps comes from the branch itself, whose eleven tree buffers
lie on both sides of bank 2. The transition is within the 70 ps limit at every
corner, and the layout is not changed in this release. For the next layout
change the tree stage should take one SRAM buffer per tree net, or bound the
load a net may carry before it takes one.
