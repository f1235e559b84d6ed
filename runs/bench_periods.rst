Workload figure at two core periods
===================================

The workload run of the bench counts the records accepted over a window of
20,000 core cycles. The window opens 1,000 cycles after full-rate traffic
starts on an empty block, and the figure is in records per 1,000 cycles. At
seed 1 the run gave 3,625 at the design's core period of 0.909 ns and 3,593 at
0.833 ns. The workload was run at both periods over several seeds to find
where the difference comes from.

Every figure below was made at commit 1faa01c with the changes of commit
8f485cf not yet committed (the ``bench-seeds`` targets, their judge and cases,
and the two bench patches of tests/bench_phase), in the simulator that tools/
names. ``make bench-seeds`` at the default eight seeds, run again on top of
commit 8f485cf, gave the same minimum, mean and maximum at both periods.

Runs
----

.. code-block:: sh

   make bench-seeds
   make bench-seeds-cases
   make bench-seeds BENCH_SEEDS="$(seq -s ' ' 1 32)" BENCH_OUT=build/own/bench_seeds_32

   patch -s -o "$(readlink -f build)/rsu_tb_probe.sv" tb/rsu_tb.sv tests/bench_phase/probe.patch
   patch -s -o "$(readlink -f build)/rsu_tb_reseed.sv" tb/rsu_tb.sv tests/bench_phase/reseed.patch
   make bench-seeds BENCH_TB=build/rsu_tb_probe.sv BENCH_PERIODS="0.909 0.833 0.895" \
     BENCH_OUT=build/own/bench_phase/probe
   make bench-seeds BENCH_TB=build/rsu_tb_reseed.sv BENCH_PERIODS="0.909 0.833 0.895" \
     BENCH_OUT=build/own/bench_phase/reseed
   make bench-seeds BENCH_TB=build/rsu_tb_probe.sv BENCH_SEEDS="1 5 7" \
     BENCH_PERIODS="$(seq -s ' ' 0.750 0.005 0.950)" BENCH_OUT=build/own/bench_phase/sweep_probe
   make bench-seeds BENCH_TB=build/rsu_tb_reseed.sv BENCH_SEEDS="1 5 7" \
     BENCH_PERIODS="$(seq -s ' ' 0.750 0.005 0.950)" BENCH_OUT=build/own/bench_phase/sweep_reseed

``make bench-seeds`` runs seeds 1 to 8 at 0.909 and 0.833 ns, four runs side
by side with one simulation thread each, and took 12 s of wall time, of which
about 6 s is the cycle model. The 64 runs over 32 seeds took 41 s and each
sweep of 123 runs about 60 s. The probe patch adds a count of the bench's
random draws and prints the core cycle, the drain's cycle counter and the
generator state at the start of the run, of the traffic and of the window. It
changes no figure. The reseed patch also sets the generator to a state that
depends on the seed alone at the start of the traffic.

Figures
-------

The start cycle is worked out from ``workload_start_ns``. The bench prints it
in whole nanoseconds, so at some periods two cycles fit and the judge gives
both. At 0.909 and 0.833 ns only one fits, and it equals the probe's count.

.. list-table::
   :header-rows: 1

   * - Seed
     - 0.909 ns
     - 0.833 ns
     - Difference
   * - 1
     - 3,625
     - 3,593
     - −32
   * - 2
     - 3,546
     - 3,619
     - +73
   * - 3
     - 3,630
     - 3,589
     - −41
   * - 4
     - 3,574
     - 3,584
     - +10
   * - 5
     - 3,596
     - 3,575
     - −21
   * - 6
     - 3,595
     - 3,617
     - +22
   * - 7
     - 3,574
     - 3,626
     - +52
   * - 8
     - 3,585
     - 3,595
     - +10
   * - Window start
     - 1,058 ns, cycle 1,164
     - 975 ns, cycle 1,171
     - 

.. code-block:: text

   0.909 ns: 8 figures, min 3546 mean 3590.6 max 3630
   0.833 ns: 8 figures, min 3575 mean 3599.8 max 3626
   cycle model, FIFO depth 4, age limit 127, uniform bank and bin: 3600 in cycles 20000 to 120000 (seed 1),
     min 3583 mean 3598.2 max 3613 in cycles 1000 to 21000 over the seeds
   bench-seeds: PASS, 16 runs at or above 3500

Over seeds 1 to 32:

.. list-table::
   :header-rows: 1

   * - Source
     - Min
     - Mean
     - Max
     - Standard deviation
   * - Bench, 0.909 ns
     - 3,546
     - 3,597.5
     - 3,633
     - 20.1
   * - Bench, 0.833 ns
     - 3,571
     - 3,605.5
     - 3,639
     - 18.4
   * - Bench, 0.833 minus 0.909 ns, same seed
     - −41
     - +8
     - +73
     - 25.5
   * - Cycle model, cycles 1,000 to 21,000
     - 3,545
     - 3,593.2
     - 3,624
     - 

Every run passed and every figure is above 3,500. The lowest is 3,546 (seed 2
at 0.909 ns).

Cause
-----

The difference comes from the bench's traffic, not from the design. The RTL
runs without delays, so the core period does not change anything the design
does in a core cycle. The period only changes how many core cycles the steps
timed by the 5 ns ring clock take. In the workload run these are the power-up
reset, held for six ring cycles, and the STATUS read in the first frame after
the ring's release. No ring write comes before the window.

- The run starts at core cycle 84 at 0.909 ns and at 91 at 0.833 ns.
- The bench's driver takes five numbers from its one generator in every idle
  cycle, four for the filler on ``rec_data`` and one for ``pkt_ready``. The
  seven extra cycles take 35 more draws (428 against 463).
- The fill-latency case before the traffic then searches for lanes of one bank
  and bin by drawing until one fits. From the shifted stream these searches
  take another number of draws, so the traffic starts from another generator
  state, and every record of the workload is different.

Probe lines at seed 1:

.. code-block:: text

   0.909 ns  run_start_cycle 84  draws 428   traffic_start_cycle 164  design_cycle 129  draws 6034  random_state 945ffe39de21a06b
   0.833 ns  run_start_cycle 91  draws 463   traffic_start_cycle 171  design_cycle 133  draws 3377  random_state 448deb787ae3a1f8

With the generator reseeded at the start of the traffic, both periods see the
same records, and seeds 1, 2, 3, 4, 6 and 8 give equal figures at 0.909 and
0.833 ns. Seeds 5 and 7 still differ, by +11 and −9. The drain's cycle counter,
which holds the age-check slot and the epoch, starts at the core reset's
release, three cycles later at 0.833 ns. The same traffic then meets another
age-check phase (counter 1,133 against 1,129 at the window's start). At
0.895 ns the counter matches the one at 0.909 ns, and all eight reseeded
figures equal those at 0.909 ns.

.. list-table::
   :header-rows: 1

   * - Reseeded, seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - 0.909 ns
     - 3,605
     - 3,585
     - 3,582
     - 3,618
     - 3,603
     - 3,616
     - 3,608
     - 3,614
   * - 0.833 ns
     - 3,605
     - 3,585
     - 3,582
     - 3,618
     - 3,614
     - 3,616
     - 3,599
     - 3,614
   * - 0.895 ns
     - 3,605
     - 3,585
     - 3,582
     - 3,618
     - 3,603
     - 3,616
     - 3,608
     - 3,614

The sweep over 41 periods from 0.750 to 0.950 ns shows the same from the other
side. The unchanged traffic of seed 1 gives one figure for each start cycle
(81 to 100) and 18 different figures between 3,571 and 3,639, with no trend in
the period. For example, 0.905 ns gives 3,639, 0.915 ns gives 3,625 and
0.750 ns gives 3,626. Reseeded, seed 1 gives 3,605 at all 41 periods, and seeds
5 and 7 take four and two values, one for each pair of start cycle and
counter phase.

The spread over seeds at one period is as wide as the difference between the
periods. Over 32 seeds the mean at 0.833 ns is 8 above that at 0.909 ns, with a
standard error of 4.5, and 12 of the 32 seeds are lower at 0.833 ns. The
seed-1 difference of −32 is 1.3 standard deviations of the same-seed
difference. The cycle model has no clock, and over a window like the bench's
its own seeds spread from 3,545 to 3,624. Its steady rate of 3,600 (Throughput
model run, Results) lies within 8 of the bench's mean at both periods. Note
that the model's workload is uniform in bank and bin, while the bench sends
25% hits with ``split_types`` set, so this agreement is not a like-for-like
check.

A single seed separates two configurations only when they differ by more than
about 40 records per 1,000 cycles. The bench is locked, so ``make bench-seeds``
judges eight seeds at both periods instead of one. A bench that reseeded its
generator at the start of the traffic would give the same records at every
period.

Sign-off's simulator
--------------------

Sign-off runs the bench in Verilator, so the 16 runs of ``make bench-seeds``
were repeated there:

.. code-block:: sh

   verilator --binary --timing -j 4 --top-module rsu_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint \
     -Wno-style --Mdir build/explore/vl/obj rtl/*.sv tests/models/ICGx1_ASAP7_75t_R.sv \
     rtl/macro/fakeregfile_128x64.sv tb/rsu_tb_pkg.sv tb/rsu_tb.sv
   build/explore/vl/obj/Vrsu_tb +test=workload +seed=N +period_ns=P

All 16 figures and start times equal those of the table above, and seed 1
gives the 3,625 and 3,593 of the two sign-off configurations.

Not run
-------

- No whole sign-off and no gate-level run.
- Verilator ran seeds 1 to 8 only, not the 32 seeds, the reseeded copies or the
  sweep.
- The age-check phase behind seeds 5 and 7 was read from the counter values,
  not traced in a waveform.
- The cycle model's workload was not changed to the bench's mix of hits and
  rays.
