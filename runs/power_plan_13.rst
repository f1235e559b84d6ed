Power plan for release 1.3
==========================

The locked limits of commit 3433a12 hold the block to 44.0 mW at 1.2 GHz and
40.5 mW at 1.1 GHz, as sign-off's power figure less the drop adder of the
eight SRAMs, on the bench's workload window at TT. The release 1.2 layout
misses both goals by far. Most of its power is in the SRAM views, whose two
port clocks toggle on every core cycle, and the views charge 1.345 pJ on each
edge of ``rclk`` and ``wclk`` whatever the enables are. Commit 15dae06 clocks
each port through a gate enabled by the bank's ``read_enable`` or
``write_enable`` register. We split the measured power of the 1.2 layout by
unit and kind, counted the registers that already sit behind clock gates, and
estimated from the bench's port activity what the gated ports will draw.

Every figure that contains the SRAM view's power rests on its typical-only
view and is marked as an estimate. The logic's figures do not depend on it.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
   * - base12_rsu_1200
     - sign-off's power and IR-drop checks of the release 1.2 layout at the
       1.2 GHz grade (signoff/rsu_1200.toml), power check passed, the other
       checks not run (verdict PARTIAL)
   * - base12_rsu
     - the same at the 1.1 GHz grade (signoff/rsu.toml)
   * - power_plan_13
     - the scripts of this record on those two runs and the layout's netlist,
       and the bench's workload run in the simulator, at commit 36156df with
       the changes of this record not yet committed

The layout is that of commit d531055, rebuilt at commit 3433a12. Its DEF
(sha256 bcb3ee07...54dc3) is the one recorded for release 1.2, and both power
runs read it. Both ran the bench's ``workload`` test with seed 1, the first
bench run of design.json, whose window the ``[power]`` table names. The window
is 20,000 core cycles, from 975 to 17,635 ns at 0.833 ns and from 1,058 to
19,238 ns at 0.909 ns.

Commands, from the worktree with ``build`` linked to its own cache folder:

.. code-block:: sh

   make power-plan \
     POWER_TABLES="/var/cache/rsu-build/signoff/base12_rsu/power/instances.tsv /var/cache/rsu-build/signoff/base12_rsu_1200/power/instances.tsv" \
     POWER_NETLIST=/var/cache/rsu-base12/final.v
   make sram-activity SRAM_REPORT_DIR=/var/cache/rsu-build/signoff SRAM_REPORT_PREFIX=base12_
   make power-cases

``POWER_GRADES`` keeps its default, ``rsu rsu_1200``, in the order of the
tables. ``power-plan`` took 46 s, most of it in reading the Liberty files, and
``sram-activity`` 5 s for both periods.

Power by unit and kind
----------------------

Each instance of the power run's table is given a unit and a kind. The units
are the top level's instances (``u_input``, ``g_lane[0..3]``,
``g_bank[0..7]``, ``u_drain``, ``u_ring``), the spares and the SRAMs. After
synthesis only registers and clock gates keep their unit's name, so every
other cell goes to the unit that most of the cells it drives belong to, and
failing that to the unit of its drivers. Of 58,760 netlist instances, 16,642
are placed by name, 40,645 by the cells they drive and 377 by their drivers.
The clock network holds the 1,096 buffers of both trees between the clock
ports and the gates and registers. A clock gate and any buffer behind it count
with the gate's unit. The kinds follow sign-off's groups: a cell with an output on a clock
net is clock, then come the registers, then the rest, and the SRAMs are
macros. The clock net is traced from ``core_clk`` and ``ring_clk`` in the
netlist through buffers and gates.

The split reproduces every figure of both runs to 0.001%:

.. code-block:: text

   base12_rsu_1200                table         run   diff %
   power_mw                     102.299     102.299   -0.000  MATCH
   clock_power_mw                 7.447       7.447    0.000  MATCH
   sequential_power_mw           10.946      10.946   -0.000  MATCH
   combinational_power_mw         4.692       4.692    0.000  MATCH
   macro_power_mw                79.214      79.214    0.000  MATCH
   internal_power_mw             66.123      66.123    0.000  MATCH
   switching_power_mw             8.648       8.648   -0.000  MATCH
   leakage_power_mw               1.129       1.129   -0.000  MATCH

``power_mw`` and ``macro_power_mw`` carry the drop adder (8 x 3.3 mW, 8 x
3.0 mW at 1.1 GHz), which the tables below leave out.

1.2 GHz, run base12_rsu_1200, in mW:

=================== ======= ========= ============= =========== =========
Unit                Clock   Registers Combinational SRAM view   Total
=================== ======= ========= ============= =========== =========
input               0.242   0.938     0.173                     1.353
key lanes (4)       0.820   3.249     1.381                     5.450
banks (8)           0.824   5.021     2.402                     8.248
drain               0.344   1.128     0.709                     2.182
ring                0.013   0.465     0.025                     0.503
clock network       5.205                                       5.205
spares                      0.117     0.001                     0.118
others                      0.028                               0.028
logic               7.447   10.946    4.692                     23.086
SRAM macros (est.)                                  52.814      52.814
block (est.)        7.447   10.946    4.692         52.814      75.899
=================== ======= ========= ============= =========== =========

1.1 GHz, run base12_rsu, in mW:

=================== ======= ========= ============= =========== =========
Unit                Clock   Registers Combinational SRAM view   Total
=================== ======= ========= ============= =========== =========
input               0.224   0.867     0.161                     1.251
key lanes (4)       0.757   3.002     1.277                     5.037
banks (8)           0.760   4.618     2.222                     7.600
drain               0.317   1.041     0.655                     2.013
ring                0.012   0.429     0.023                     0.464
clock network       4.773                                       4.773
spares                      0.107     0.001                     0.108
others                      0.026                               0.026
logic               6.843   10.089    4.340                     21.272
SRAM macros (est.)                                  48.485      48.485
block (est.)        6.843   10.089    4.340         48.485      69.758
=================== ======= ========= ============= =========== =========

Each key lane takes 1.36 to 1.37 mW at 1.2 GHz and each bank 0.98 to
1.15 mW. The per-unit rows of both grades are in
``build/power/units_GRADE.csv``. The others are the top level's reset and
output-enable registers and the two reset synchronisers.

The SRAM views are 70% of the block at both grades. The logic alone, 23.1 mW
at 1.2 GHz, would meet the goal. Registers take 47% of the logic and the clock
network 23%. Of the clock network's 5.2 mW, 1.95 mW is in 914 buffers that each
feed a single clock gate. Leakage is 1.129 mW, of which the SRAMs' is 1.031 mW.

The release 1.2 notes give 74.3 and 68.3 mW for the block. Those runs were
made before commit 3433a12 limited power to the workload window, so they also
averaged the parts of the run outside it. On the window the SRAM views are
unchanged and the logic is 1.6 and 1.5 mW higher (23.1 against 21.5 mW, 21.3
against 19.8 mW).

Registers behind clock gates
----------------------------

A register counts as gated when its clock pin is driven, through buffers and
inverters only, by an integrated clock gate. On the release 1.2 netlist:

============== ========= ====== ======= ======= =====
Unit           Registers Gated  Share % Ungated Logic
============== ========= ====== ======= ======= =====
input          540       521    96.5    19      0
key lane, each 477       439    92.0    38      0
bank, each     1,105     816    73.8    289     0
drain          2,372     2,196  92.6    176     0
ring           993       610    61.4    383     0
spares         80        0      0.0     80      0
others         20        0      0.0     20      0
total          14,753    11,611 78.7    3,142   0
============== ========= ====== ======= ======= =====

No register is clocked through other logic. None of the 16 SRAM clock pins is
behind a gate on this layout, which is what commit 15dae06 changes.

SRAM port activity
------------------

``tests/power/rsu_sram_activity_tb.sv`` holds the locked bench as it is and
counts, in each bank, the core clock's rising edges at which
``write_enable`` or ``read_enable`` is high, and the rising edges of the
macro's own ``wclk`` and ``rclk``. It counts from the edge after the bench
opens its window up to the edge that closes it. The judge checks the window
against the bench's ``workload_start_ns`` and ``workload_end_ns``, the run's
period against the grade's design file, and that each gated port clock rose
exactly as often as its enable was high. Run power_plan_13 on the RTL of
commit 36156df:

.. code-block:: text

   rsu_1200: workload seed 1 at 0.833 ns, window 975 to 17635 ns, 20000 core edges
   rsu: workload seed 1 at 0.909 ns, window 1058 to 19238 ns, 20000 core edges

Port edges per 1,000 core cycles:

====== ============= ============ ============= ============
Bank   Write, 0.833  Read, 0.833  Write, 0.909  Read, 0.909
====== ============= ============ ============= ============
0      455.8         226.8        459.0         229.6
1      444.7         223.2        452.6         226.8
2      446.5         222.8        452.2         225.6
3      446.5         222.8        448.2         225.2
4      447.0         225.2        454.9         228.0
5      444.9         222.2        451.9         226.0
6      451.6         226.4        452.4         227.5
7      456.1         228.8        454.6         227.0
====== ============= ============ ============= ============

Each bank writes one record a write edge, so the eight banks' writes give the
bench's figure within one record (3,593 and 3,626 per 1,000 cycles against the
bench's 3,593 and 3,625). A read takes a
word of two entries, so reads run at half the writes. The two periods see
different traffic because the bench's random stream shifts with the period
(run record "Workload figure at two core periods", section Cause). The gated
port clocks rose exactly as often as their enables were high, in every bank
at both periods. The RTL changed since release 1.2 only in the port gates, so
the enables behave as in the layout that the power runs measured.

Verilator, which sign-off uses for the bench, gave the same counts at both
periods:

.. code-block:: sh

   verilator --binary --timing -j 4 --top-module rsu_sram_activity_tb --timescale 1ns/1ps -Wno-fatal \
     -Wno-lint -Wno-style --Mdir build/explore/vl/obj rtl/*.sv tests/models/ICGx1_ASAP7_75t_R.sv \
     tests/models/ICGx8DC_ASAP7_75t_L.sv rtl/macro/fakeregfile_128x64.sv tb/rsu_tb_pkg.sv tb/rsu_tb.sv \
     tests/power/rsu_sram_activity_tb.sv
   build/explore/vl/obj/Vrsu_sram_activity_tb +test=workload +seed=1 +period_ns=P

SRAM power with gated ports
---------------------------

The view charges 1.345 pJ on every rise and every fall of each port clock and
leaks 128.9 uW. Ungated, each port clocks every cycle. Gated, a port clocks
only in the cycles counted above, two edges each. Per macro, with T the core
period:

.. list-table::
   :header-rows: 1

   * - Ports
     - Power
     - 0.833 ns
     - 0.909 ns
   * - Ungated
     - 4 x 1.345 pJ / T + 0.129 mW
     - 6.587 mW
     - 6.047 mW
   * - Gated (estimate)
     - 2 x 1.345 pJ x (writes + reads) / (cycles x T) + 0.129 mW
     - 2.283 to 2.341 mW
     - 2.122 to 2.167 mW

The block with gated ports is the run's block power less the difference. All
figures in this table are estimates:

========== ============= =========== ========= ============= ============= ======
Period     SRAM ungated  SRAM gated  Saving    Block, run    Block, gated  Goal
========== ============= =========== ========= ============= ============= ======
0.833 ns   52.70 mW      18.44 mW    34.26 mW  75.90 mW      41.64 mW      44.0
0.909 ns   48.38 mW      17.13 mW    31.25 mW  69.76 mW      38.51 mW      40.5
========== ============= =========== ========= ============= ============= ======

The ungated formula is 0.11 mW below the views' power in the runs (52.81 and
48.49 mW), which is the energy of their data, address and enable pins. The
estimate leaves that part as it is. With gated ports the block meets the goal
by 2.4 mW at 1.2 GHz and by 2.0 mW at 1.1 GHz.

Bad inputs
----------

``make power-cases`` runs the three scripts on a small netlist, table and
report in tests/cases/power and on copies of the bench log. Each good input
passes, and each bad one is refused for its own fault:

.. code-block:: text

   short_table: refused, sequential_power_mw .* MISS
   bad_row: refused, cannot read
   missing_instance: refused, are not in
   open_clock: refused, has no driver
   unknown_cell: refused, is in no Liberty
   no_window: refused, no core edge counted
   wrong_period: refused, design file gives
   ungated: refused, wclk rose
   failed_run: refused, exited 1
   missing_bank: refused, activity of banks
   power-cases: every bad input was refused

Not checked
-----------

- The gated figures are estimates from the view's energy and the RTL's
  activity, not a power run. They leave out the 16 port gates (ICGx8DC), the
  wiring of their enables and the change to the clock tree. On the 1.2 layout
  each of the eight BUFx12 that drive the macro clock pins takes 0.033 mW at
  1.1 GHz (base12_rsu), which gives the scale. A layout of the gated RTL and
  sign-off's power check on it are still to be run, against margins of 2.4 and
  2.0 mW.
- The view's 1.345 pJ is a typical-only, enable-blind figure. A macro that
  also draws power on a port clock edge with its enable low, or whose energy
  depends on the data, would change the estimate.
- The activity comes from one seed in zero-delay simulation. The bench's
  figure spreads by about 2% over seeds, and the write rate follows it.
- A cell that drives several units counts with the one that most of its
  loads belong to. The banks' combinational power spreads from 0.24 to
  0.42 mW at 1.2 GHz while their register power differs by 3%, which is
  likely that attribution rather than a real difference between banks.
- The clock network is traced in the netlist, not by the timer, so a case
  analysis that stops a clock would not be seen. Here the clock kind matches
  the runs' clock power exactly.
