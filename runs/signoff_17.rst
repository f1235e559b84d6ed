Release 1.7 sign-off: both layouts new, from the repaired RTL
=============================================================

The RTL of 875c1df carries the two repairs of runs/repairs_17.rst, which add
128 flops (one old flag for each bin) and change the snapshot handshake, so
both layouts were run again from synthesis. A metal-only ECO was not tried:
the flags alone would take 128 spare flops against the 80 that the two
layouts hold. The settings of 1.6 were kept except where a run below showed
a fault.

First layouts and signoff_17_first
----------------------------------

``make layout`` and ``make layout LAYOUT=compact`` at 875c1df met timing in
the flow (release +59.7 ps at 833 ps, derivative +50.4 ps at 909 ps). A
first full sign-off of ``rsu_1200`` on that release layout (run
signoff_17_trial) failed two checks:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 19473 (at most 19290)
   FAIL  record       21 of 23 items passed, 0 s

The utilisation target had chosen 402 rows for the larger netlist, a die
above the outline that chip integration reserves, and hold at FF was
+9.4 ps against the +9.3 ps goal, on a scan link between drain words. The
release now sets its 400 rows, as the derivative sets its 378, and its hold
repair keeps 16 ps, as the derivative's does (d525f59). The record check
fails on every new layout until the run that renews runs/signoff.csv.

``make signoff RECORD=1 JOBS=8`` in a fresh clone of 07c6e17 (run
signoff_17_first, 49 minutes) then passed all three sign-offs, but the
derivative failed its own clock report:

.. code-block:: text

   SS     func   14461   740    16    161.3    267.7   106.3    91.1    48.9    231.6    244.7    -13.1
   clock_report: FAIL SS func: skew 106.3 ps over 80 (g_bank[5].u_bank.u_write_gate.u_icg/CLK to g_bank[3].u_bank.u_sram.u_macro/rclk)

Derivative's clock tree
-----------------------

Thirteen clock gates (bank 5's write gate and FIFO slot gates of banks 1, 5
and 7) were clocked at 161 to 164 ps, 25 ps before every other gate pin. The
second tree build had given each of them a subtree of three BUFx8, although
they had driven their flops directly after the first build and so were not
copied to the leaves. After the second build, gates that drive buffers are
now copied in the same way and the tree built again, at most twice. In the
derivative this copied 18 gates into 55 copies, once, and left 82.7 ps: bank
2's SRAM had been kept on a level-2 net at -19.5 ps by the stage's estimate,
which put its two gates at 184 ps, 20 ps before the next gate pin. A macro is
now kept on a net that clocks it more than 10 ps early only when no later
net was measured (1019313). The release's tree meets neither case, and its
DEF and GDS stayed as recorded.

.. list-table:: Derivative, own clock report at SS
   :header-rows: 1

   * - Tree
     - Insertion (ps)
     - Skew over every pin (ps)
     - Without gate pins (ps)
     - SRAMs against the flops' mean
   * - 1.7, first
     - 161.3 to 267.7
     - 106.3
     - 48.9
     - 13.1 ps after
   * - gates copied after the second tree
     - 184.1 to 266.8
     - 82.7
     - 45.7
     - 4.8 ps after
   * - and no macro kept early
     - 204.9 to 262.0
     - 57.1
     - 28.7
     - 9.5 ps after

signoff_17_record: three configurations from an empty build folder
------------------------------------------------------------------

``make signoff RECORD=1 JOBS=8`` in a fresh clone of commit 30b5c2d with
``build`` linked to an empty folder. It laid out the release, signed off
``rsu`` and ``rsu_1200`` with the own checks at each period and the macro
clock check, compared the release layout with ``runs/release_17.sha256``,
then laid out the derivative, signed it off with its own checks and compared
it with ``runs/compact_17.sha256``. It took 53.8 minutes and exited 0, and
runs/signoff.csv was renewed from its figures. Commits after 30b5c2d change
documents and records only.

.. code-block:: text

   SIGNOFF PASS rsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=19289 power_mw=63.727 period_ns=0.909 setup_slack_ns=0.13943 hold_slack_ns=0.013109 block_power_mw=39.727
   SIGNOFF PASS rsu_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=19289 power_mw=69.369 period_ns=0.833 setup_slack_ns=0.063427 hold_slack_ns=0.013109 block_power_mw=42.969
   macro clocks: build/pnr/final.v, 8 macros of fakeregfile_128x64, 16 of 16 clock pins gated by their own bank's enable, 0 missed
   base_checksum: DEF build/pnr/final.def is the released final.def (sha256 07de3cdd28812710...)
   base_checksum: GDS build/pnr/final.gds is the released final.gds (sha256 91cf87b952a188c2...)
   SIGNOFF PASS rsu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=17321 core_area_um2=15900 cell_area_um2=9110.3 power_mw=62.017 period_ns=0.909
     setup_slack_ns=0.07617 hold_slack_ns=0.013202 block_power_mw=38.017
   macro clocks: build/compact/pnr/final.v, 8 macros of fakeregfile_128x64, 16 of 16 clock pins gated by their own bank's enable, 0 missed
   base_checksum: DEF build/compact/pnr/final.def is the released final.def (sha256 16c61f32a8347a2e...)
   base_checksum: GDS build/compact/pnr/final.gds is the released final.gds (sha256 c55fbc71bd7c93a6...)

The own checks passed at each period:

.. code-block:: text

   release:    SLVT share 4.38% of 60487 logic instances (judged)
               SS func 14461 1065 16  206.8  265.6  58.8  49.4  32.7  243.9  257.5  -13.5
               clock-path slew SS func: 17763 pins, 0 over, worst 53.7 ps at clkbuf_4_12__f_core_clk/A
               scan_enable_report: 15959 enable pins, depth 17, 1020 buffers, hold 52.6 ps (SS), 21.5 ps (FF)
               scan: macro clocks, 16 pins, 2194 shift and 16 capture cycles, 16 pins closed after shift, 0 errors
   derivative: SLVT share 3.93% of 59829 logic instances (judged)
               SS func 14461  767 16  204.9  262.0  57.1  48.5  28.7  246.2  255.7   -9.5
               clock-path slew SS func: 17017 pins, 0 over, worst 58.3 ps at clkbuf_2_0_0_core_clk/A
               scan_enable_report: 15662 enable pins, depth 16, 1014 buffers, hold 95.6 ps (SS), 33.4 ps (FF)
               scan: macro clocks, 16 pins, 2194 shift and 16 capture cycles, 16 pins closed after shift, 0 errors

Mutants caught 29 of 30 and 18 of 20 in control logic in each run, and
coverage was 663 of 663 lines and 235 of 235 branches. The survivors are the
two control survivors of the drain and the bank 2 read gate held open
(runs/mutant_survivors.rst). The drc deck ran on 44 of the release die's 216
windows and 38 of the derivative's 187.

.. list-table:: Figures of release 1.7 against 1.6
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Block power, TT (estimate)
     - Die
   * - ``rsu_1200``, 833 ps
     - +63.4 ps (+61.2)
     - +13.1 ps (+11.3)
     - 42.97 mW (42.08)
     - 19,289 um2
   * - ``rsu``, 909 ps
     - +139.4 ps (+137.2)
     - +13.1 ps (+11.3)
     - 39.73 mW (38.91)
     - 19,289 um2
   * - ``rsu_compact``, 909 ps
     - +76.2 ps (+63.1)
     - +13.2 ps (+12.5)
     - 38.02 mW (38.92)
     - 17,321 um2

Reports on the same clone
-------------------------

``make worst-paths`` and ``make port-slack``, for each layout (runs
worst_paths_17 and port_slack_17), and ``make power-plan`` (run
power_plan_17, for the derivative with ``POWER_TABLES`` naming its table
under build/compact, since the default names the release's folder) read
sign-off's parasitics and power tables. Their figures are in doc/plan.rst,
section "Results", and doc/integration.rst, section "Speed grades".

signoff_17_release: the release bars
------------------------------------

On the same clone, with the renewed runs/signoff.csv, ``signoff run
signoff/NAME.toml --release`` for each configuration, one at a time:

.. code-block:: text

   SIGNOFF PASS rsu_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rsu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each run took 14 to 15 minutes, and its record check passed 23 of 23 items.
The three configurations had last met the release bars at 1.6 (the release
grades) and 1.4 (the derivative), on the old layouts.

handoff_17: views of both layouts
---------------------------------

On the same clone, ``make views top-trial`` built the release's views and
``make handoff`` then checked them again, built the derivative's and ran the
ECO base cases. Both passed, with sign-off's extraction:

.. code-block:: text

   release:    netlist: 60495 instances, 0 fill or tap
               arcs SS: 2932 compared in 18 port groups, worst scan_out[4]/core_clk/early/rise model 354.06 ps, layout 357.72 ps (-3.66)
               arcs shift SS: 2940 compared in 20 port groups, worst scan_out[4]/core_clk/early/rise model 354.06 ps, layout 357.72 ps (-3.66)
               block pins reached 751 of 751, router violations 0
   derivative: netlist: 59837 instances, 0 fill or tap
               arcs SS: 2932 compared in 18 port groups, worst scan_out[7]/ring_clk/late/rise model 327.55 ps, layout 333.01 ps (-5.46)
               arcs shift SS: 2940 compared in 20 port groups, worst scan_out[7]/ring_clk/late/rise model 327.55 ps, layout 333.01 ps (-5.46)
               block pins reached 751 of 751, router violations 0
   eco-base-cases: each layout's base check refused the other layout

The TT and FF models and the period tables are in doc/integration.rst,
sections "Shift-mode models" and "Compact derivative".

CI
--

``.ci/run`` passed in clean clones with an empty HOME and an empty build
folder: at 07c6e17 (run ci_17_a, beside signoff_17_first) in 6.1 minutes from
the first step, at 0bbd33b (run ci_17_b, beside signoff_17_release) in 5.5
minutes, and at 70ea1d6 (run ci_17_c, idle machine) in 5.1 minutes. The trial ECO's three steps (``eco-equiv-cases``,
``eco-bench``, ``eco-bench-cases``) are no longer in CI, since their patches
name cells and nets of the 1.6 layouts. In ci_17_b the longest steps were
the derivative's placement with its early sign-off (152 s), mutants (190 s)
and the release layout (91 s).
