CI in three lanes (release 1.6)
===============================

CI ran its 31 targets one after another. At commit 0217036 ``.ci/run`` took
24.0 minutes on an idle machine (run ci_15) and 21.6 to 27.1 minutes beside
other runs, against the 20-minute aim, and nothing said where the time went.

ci_16_base: where the time goes
-------------------------------

We timed each target of ``make ci`` at commit 8e61de7 in a clean clone with
an empty HOME and an empty build folder, on an idle machine, in the order
that ``make ci`` runs them. Each target ran as its own ``make`` call under
``/usr/bin/time``. The threads column is the count that the target pins, and
the last column is CPU time over wall time.

.. list-table:: ci_16_base, commit 8e61de7, idle machine
   :header-rows: 1

   * - Step
     - Minutes
     - Threads
     - CPU / wall
   * - pip and tool check
     - 0.04
     - 1
     - 0.9
   * - model-test, grade-cases
     - 0.04
     - 1
     - 1.0
   * - bench (both grades)
     - 1.66
     - sign-off, 8 jobs
     - 1.8
   * - mutants
     - 3.46
     - sign-off, 8 jobs
     - 4.3
   * - coverage
     - 0.96
     - sign-off, 8 jobs
     - 1.8
   * - gating-cases
     - 0.13
     - simulator, 4
     - 3.1
   * - synth
     - 0.69
     - 4
     - 1.1
   * - check-cases
     - 0.04
     - 1
     - 1.4
   * - place
     - 0.33
     - 4
     - 2.5
   * - equiv
     - 0.24
     - 4
     - 2.7
   * - equiv-placed
     - 0.76
     - 4
     - 1.6
   * - early (release)
     - 2.19
     - sign-off, 8 jobs
     - 2.8
   * - check-floorplan, test-check-floorplan, macro-clock-check-placed, macro-clock-cases
     - 0.23
     - 1
     - 1.0
   * - compact-placed (synthesis, placement, floorplan check, early, macro clock gates)
     - 3.79
     - 4, sign-off 8 jobs
     - 2.2
   * - floorplan-cases
     - 0.17
     - 1
     - 1.0
   * - own-cases
     - 0.21
     - simulator, 4
     - 2.6
   * - views-cases
     - 0.35
     - 1
     - 1.3
   * - eco-cases
     - 0.07
     - 1
     - 1.0
   * - eco-bench, eco-bench-cases
     - 0.14
     - simulator, 4
     - 5.2
   * - reset-x-mutant
     - 0.30
     - 4
     - 1.6
   * - mutant-proof
     - 0.92
     - 1
     - 1.4
   * - bench-seeds, bench-seeds-cases
     - 0.37
     - 4 runs of 1
     - 4.7
   * - power-cases
     - 0.05
     - 1
     - 1.0
   * - layout (tree, route, finish, GDS, picture)
     - 2.00
     - 4
     - 2.9
   * - eco-base-cases
     - 0.03
     - 1
     - 1.0
   * - eco-equiv-cases
     - 0.94
     - 4
     - 1.6
   * - **Total**
     - **20.1**
     -
     - 2.6

The sum is 20.1 minutes of wall time and 51.3 minutes of CPU time, so the
machine's 15 cores were 17% busy on average. Three groups take 80% of the
time:

- sign-off's simulations (bench, mutants and coverage): 6.1 minutes;
- the two early sign-off runs, one inside compact-placed: 4.4 minutes, each
  three checks of about 130 s side by side;
- the release layout from synthesis to GDS with its equivalence jobs:
  4.6 minutes.

No target was built twice. The derivative has its own synthesis and
placement, which its checks need, and the release layout is routed once,
for the ECO base and equivalence cases, which must check the routed
database. Only the order was at fault: the three groups do not depend on
each other and ran in series.

The change
----------

``make ci`` now runs its steps in three lanes side by side, each a fixed
list in order (Makefile, section CI):

- simulation: sign-off's bench at both grades, mutants and coverage, at 7
  jobs, then the SRAM port gate cases;
- release: synthesis, the cell-list cases, placement, the floorplan check,
  the own checks' bad inputs, the layout to GDS, the ECO base and
  equivalence cases, both equivalence jobs, the mutant proofs and the views
  cases;
- compact: the derivative's placed steps, then, once the release is placed,
  its early run and the floorplan, macro clock, reset, ECO patch and power
  cases, the ECO bench with its cases and the workload over eight seeds.

Sign-off runs 7 jobs in the simulation lane and 4 in the others. The layout
and simulator tools keep their pinned 4 threads and the seed runs their 4
runs of one thread, so the lanes take 15 cores at most. A step's make gets no
job server, so it builds its prerequisites in the same order as before. The
grades' design files, which every lane reads, are made first. The cell list
and the cell models are made in the release lane before the compact lane's
checks need them, and ``own-cases`` runs before the layout, so it reads the
placed netlist as before.

Each step's output goes to ``build/ci/STEP.log`` (scripts/ci_steps.sh). A
failed step is printed with its exit status, its lane, its log and the last
40 lines of it. The lane stops there, the other lanes finish (``make -k``),
and the closing table marks every step that failed or did not run. Either
one fails CI.

Every target that CI ran at 8e61de7 is still run, with the same inputs and
bad inputs. None moved to ``make signoff``.

ci_16_a and ci_16_b: the new CI
-------------------------------

ci_16_a was the first lane order, at commit 1dfd798, in a clean clone on an
idle machine: 10.2 minutes. The simulation lane ended 90 s after the others,
and 57 s went on the two cell lists before any lane started. Commit e25b4a2
moved the ECO bench and seed runs to the compact lane and made only the
grades' design files first.

ci_16_b is ``.ci/run`` at e25b4a2 in a clean clone with an empty HOME and an
empty build folder, on an idle machine: it passed in 10.8 minutes (wall time
of ``.ci/run``, 67.8 minutes of CPU time).

.. list-table:: ci_16_b, commit e25b4a2, idle machine
   :header-rows: 1

   * - Lane
     - Steps
     - Start (s)
     - Minutes
   * - first
     - model-test, grade-cases, ci-inputs
     - 0
     - 0.07
   * - simulation
     - bench 165 s, mutants 332 s, coverage 129 s, gating-cases 10 s
     - 4
     - 10.6
   * - release
     - synth 61 s, check-cases 3 s, place 27 s, check-floorplan 6 s,
       own-cases 16 s, layout 146 s, eco-base-cases 2 s, eco-equiv-cases
       83 s, equiv 22 s, equiv-placed 64 s, mutant-proof 87 s, views-cases
       26 s
     - 4
     - 9.1
   * - compact
     - compact-placed 304 s, early 239 s, test-check-floorplan 0 s,
       macro-clock-check-placed 7 s, macro-clock-cases 4 s, floorplan-cases
       15 s, reset-x-mutant 24 s, eco-cases 5 s, power-cases 4 s, eco-bench
       5 s, eco-bench-cases 6 s, bench-seeds 26 s, bench-seeds-cases 2 s
     - 4
     - 10.7

Every step is slower side by side than alone. The release early run took
239 s against 131 s, mutants at 7 jobs 332 s against 208 s at 8, and the
CPU time grew from 51.3 to 67.8 minutes for the same work. The three lanes
end within 100 s of each other, so a fourth lane would gain little without
more cores. Step times on this machine also vary from run to run: ci_16_a
took 201 s for compact-placed where ci_16_b took 304 s.

The placed DEFs are those of 8e61de7. In ci_16_base, ci_16_a, ci_16_b,
ci_16_c and ci_16_d the release's ``build/pnr/placed.def`` has md5
58c021e3d14bf49ae585781545dafe8d and the derivative's
9a9a5e34c6305a925926b1ac4a5641e6, and the routed release ``final.def``
50bee352c9b7d03b526fbf96dd33e63f.

Three measurements
------------------

Each is ``.ci/run`` in a clean clone of main with an empty HOME and an empty
build folder, timed from its start to its exit.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Machine
     - Minutes
   * - ci_16_b
     - e25b4a2
     - idle
     - 10.8
   * - ci_16_c
     - e25b4a2
     - beside the record run signoff_16_record
     - 11.0
   * - ci_16_d
     - 2f9b006 (records only since e25b4a2)
     - beside sign-off's release run of ``rsu_1200``
     - 10.4

All three are within the 20-minute aim, by 9 to 10 minutes. Each gave the
placed DEFs above.

ci_16_fail: a step made to fail
-------------------------------

In a scratch clone of e25b4a2, one line was added to the constraints that
names a port the design does not have (``set_false_path -from [get_ports
rec_beat_id]``). Nothing of this was committed. The synthesis log flags the
line as a constraint that matches nothing, and both steps that synthesize
failed on it. ``.ci/run`` in that clone exited 2 after 8.7 minutes, when the
simulation lane had finished:

.. code-block:: text

   ci: compact-placed FAILED with exit 2 in lane compact, log build/ci/compact-placed.log
   compact-placed| synth: constraint faults in .../build/compact/synth/synth.log
   ci: synth FAILED with exit 2 in lane release, log build/ci/synth.log
   synth| synth: constraint faults in .../build/synth/synth.log
   make[1]: Target 'ci-routed' not remade because of errors.
   make[1]: Target 'ci-checks' not remade because of errors.
   ...
   synth                      release         4       64  exit 2  jobs 4
   compact-placed             compact         4       58  exit 2  jobs 4
   mutants                    sim           160      270  pass    jobs 7
   ...
   ci: synth failed, log build/ci/synth.log
   ci: check-cases did not run
   ...
   ci: compact-placed failed, log build/ci/compact-placed.log
   ci: early did not run
   ...
   make: *** [Makefile:81: ci] Error 1

The 25 steps after the two failures are listed as not run, and each of them
would have failed CI even if the two failed steps had not.
