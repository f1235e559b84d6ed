Closing the gated layout at 833 ps
==================================

Runs that decided the release 1.3 layout, in order, each from ``make layout``
in a separate build folder on the RTL of commit 15dae06 (SRAM port gates).
Outline, pins, pin order, macro places and spare plan are those of release
1.2. Skew and insertion are the project's clock report at SS on the placement
estimate (``make clock-report``), with every gate pin counted. Flow slack is
the route stage's own timing at the end of the flow.

Trial 1: gates hung straight on the tree
----------------------------------------

The tree stage took the 16 gates' CLK pins off core_clk before the tree and,
after it, tied each gate's CLK to the ungated tree net among the 25 nearest
whose arrival came closest to the flops' mean less the 10 ps advance and a
40 ps gate delay. Each gate stood just outside its macro's halo.

.. code-block:: text

   corner mode   flops gates macro  ins min  ins max    skew   early no gate
   SS     func   14333  1066    16    200.0    305.0   105.0    85.6    62.4
   clock-path slew SS func: 19393 pins, 0 over, worst 64.7 ps at g_bank[4].u_bank.u_sram.u_write_gate.u_icg/CLK
   clock_report: FAIL SS func: skew 105.0 ps over 80 (g_bank[4].u_bank.u_sram.u_read_gate.u_icg/CLK to g_bank[3].u_bank.g_bin[15].stamp_value[1]/CLK)

The nearest ungated nets lay 12 to 45 um from the gates. The wire into a
gate's CLK pin gave up to 65 ps of transition, the gate then took about 85 ps
instead of 40, and the pass that corrects the choice by the measured error
moved bank 4's read gate onto a net at 186 ps, which put its pin 105 ps ahead
of the latest flop. Flow slack setup +48.6 ps, hold +10.1 ps. Sign-off's power
check at 1.2 GHz (run pwr_try1): power_mw 69.79, block 43.39 mW, with the
clock network at 9.00 mW against 7.45 mW on the 1.2 layout.

Trial 2: one buffer beside each macro's gates
---------------------------------------------

The two gates of a macro stand one row apart in front of its clock pins and
hang on one BUFx12 beside them, as macro_clkbuf hung the pins in 1.2. The
buffer's input is aimed at the flops' mean less the advance, the gate's delay
and the buffer's 25 ps. Hold margin 14 ps, to bring FF hold back over the
+9.3 ps of release 1.1.

.. code-block:: text

   SS     func   14333  1066    16    222.2    301.4    79.2    68.5    42.3

Skew 79.2 ps, inside 80 by 0.8 ps. The gates now see a sharp edge (worst
clock-path transition 52 ps). The four correcting passes still swung between
candidates (bank 6 ended 32.7 ps late, bank 3 14 ps late), and the last pass's
choice was kept whatever its error. The 14 ps hold margin added 614 buffers
(8,848 buffers and delay cells against 8,234) and took flow setup from
+48.6 to +17.7 ps.

Trial 3: advance 5 ps, hold margin 13 ps, best measured net kept
----------------------------------------------------------------

Three changes, each from trial 2's figures:

- the net with the smallest measured error over the passes is kept, which
  ends seven of eight macros within 4 ps of their aim;
- an advance of 5 ps instead of 10, since a gate pin sits a gate delay ahead
  of its macro and the skew over every sink is counted from it;
- a hold margin of 13 ps, which is where the 1.2 flow's 10 ps came out about
  3 ps lower at sign-off's extraction.

.. code-block:: text

   corner mode   flops gates macro  ins min  ins max    skew   early no gate    flops   macros  advance
   SS     func   14333  1066    16    231.0    301.4    70.5    61.4    42.3    278.6    277.3      1.3
   TT     func   14333  1066    16    174.9    225.7    50.9    44.7    30.4    209.1    207.0      2.1
   FF     func   14333  1066    16    142.5    183.5    41.0    36.0    23.5    170.6    167.7      2.8
   kept: g_bank[6].u_bank.u_sram.u_macro on clknet_leaf_65_core_clk, +28.7 ps off

Bank 6's 25 nearest ungated nets all arrive at 218 ps or later, so its SRAM is
clocked 28.7 ps after the aim. That lies on the safe side of the skew, and
the macro's data pins keep their hold through the margin. Flow slack setup
+50.6 ps and hold +13.0 ps with 8,420 buffers and delay cells. Sign-off's
parasitics and slack checks at 1.2 GHz (run slack_try3): setup +59.6 ps at SS,
hold +10.2 ps at FF (between registers; the SRAM pins are better). Power
(runs pwr_try3, pwr_try3_rsu): power_mw 69.63 at 1.2 GHz, block 43.23 mW
against 44.0; 63.98 at 1.1 GHz, block 39.98 mW against 40.5. This is the
layout of commit 0d186c5. Both goals passed, by 0.8 and 0.5 mW, with the
clock network 1.6 mW over the 1.2 layout's (below).

Clock network
-------------

The clock network drew 9.05 mW at 1.2 GHz on trial 3 against 7.45 mW on the
1.2 layout. The tree builder's second pass, after the gate copies, built 243
buffers in 6 to 8 levels (latency 247 to 274 ps) where the 1.2 layout had
165 in 5 to 6 (220 to 250 ps). From sign-off's per-instance table (clock
cells named by the tree builder):

================================= ======== ========== ======== ==========
Cells                             1.2 (n)  1.2 (mW)   1.3 (n)  1.3 (mW)
================================= ======== ========== ======== ==========
BUFx16f tree buffers              35       0.887      111      1.766
BUFx12 tree buffers               9        0.172      33       0.548
BUFx8 tree buffers                128      1.886      135      1.642
BUFx2, BUFx3, HB1, HB2 tree cells 901      1.93       908      2.58
leaf gate copies                  1,042    2.243      1,071    2.165
SRAM port gates                   0        0          16       0.125
================================= ======== ========== ======== ==========

Tracing a gate copy's clock back to the port on trial 3 showed where the
small cells sit:

.. code-block:: text

   g_bank[0].u_bank.g_lane[0].u_fifo.g_slot[0].u_gate.u_icg_leaf0: clkbuf_leaf_0__015200_(BUFx2 fo=2)
     <- clkbuf_leaf_22_core_clk(BUFx16f fo=20) <- clkbuf_4_2__f_core_clk(BUFx16f fo=9) <- ... <- port:core_clk

Each copy takes the place of a leaf buffer of the first tree, under its
original gate, and that buffer stayed in front of the copy with the copy as
its only load. The second tree then balanced these buffers' inputs as sinks,
so every gated flop sat one buffer and one gate behind the ungated ones, and
the 1.2 layout carries the same 900 buffers (as HB1xp67).

Trial 4: single-load buffers in front of the copies taken out
-------------------------------------------------------------

Commit 9426563: after the copies are made, any buffer whose only load is a
copy's CLK pin is removed and the copy takes the buffer's input net, before
the second tree. 958 buffers went.

.. code-block:: text

   clock gates: 958 single-load buffers taken out in front of the copies
   [INFO CTS-0102]  Path depth 6 - 6
   [INFO CTS-0901]  Latency 243.8 - 256.3 ps, skew 12.5 ps, largest slew at a register 48.9 ps, wire 27659 um
   corner mode   flops gates macro  ins min  ins max    skew   early no gate    flops   macros  advance
   SS     func   14333  1066    16    223.2    272.1    48.9    40.1    14.6    263.9    270.1     -6.1
   TT     func   14333  1066    16    169.9    209.1    39.1    31.3    14.2    201.9    205.2     -3.3
   FF     func   14333  1066    16    139.6    174.8    35.2    28.2    15.3    167.2    168.5     -1.4
   clock-path slew SS func: 17515 pins, 0 over, worst 60.2 ps at clkbuf_2_3_0_core_clk/A

With the tree this even, the candidate nets near the SRAMs no longer straddle
the aim: every SRAM ended 9 to 13 ps after it, on a level-4 net, so the SRAMs
are clocked 6 ps after the flops' mean at SS instead of 5 ps before. That is
on the safe side of the skew, and their data pins' hold is repaired with the
rest. Buffers and delay cells fell from 8,420 to 6,888.

=============================== ========= ========= ========= =========
Figure                          1.2       Trial 3   Trial 4   Limit
=============================== ========= ========= ========= =========
Skew, every sink, SS (ps)       51.3      70.5      48.9      80
Insertion, SS (ps)              213-265   231-301   223-272   350
Setup at SS (ps, sign-off)      +64.6     +59.6     +61.2     0
Hold at FF (ps, sign-off)       +6.9      +10.2     +11.3     +9.3
Clock network, 1.2 GHz (mW)     7.45      9.05      7.92
Block, 1.2 GHz (mW)             75.90     43.23     42.08     44.0
Block, 1.1 GHz (mW)             69.76     39.98     38.91     40.5
=============================== ========= ========= ========= =========

The 1.2 column is the release 1.2 layout (clock report on the placement
estimate, signoff_12, base12 runs). Trial 4's figures come from sign-off's
parasitics and slack check (run slack_try4) and power checks (runs pwr_try4,
pwr_try4_rsu); it is the layout of commit 9426563, signed off in full in run
signoff_13. Power figures are estimates, since they rest on the SRAM's
typical-only view.

Macro clock check on the 1.2 layout
-----------------------------------

``make macro-clock-check PNR_DIR=<release 1.2 layout>`` on the routed netlist
of the 1.2 layout (d531055 rebuilt at 3433a12, release DEF) must fail, since
its SRAMs hang ungated on one buffer each. It failed on all 16 pins:

.. code-block:: text

   g_bank[0].u_bank.u_sram.u_macro/rclk  -  -  MISS no clock gate: on macro_clkbuf_04926 (BUFx12_ASAP7_75t_L), 5 buffers back to port core_clk
   macro clocks: .../final.v, 8 macros of fakeregfile_128x64, 0 of 16 clock pins gated by their own bank's enable, 16 missed
   MACRO CLOCKS FAIL

On trial 3 (commit 0d186c5) it passes, 16 of 16, on the synthesized, placed
and routed netlists.
