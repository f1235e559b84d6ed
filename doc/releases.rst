Ray sorting unit: releases
==========================

Each release of the ray sorting unit is a commit of this repository. It holds
the RTL, testbench, constraints, layout scripts and sign-off configurations of
that commit, and the hand-off views that ``make handoff`` builds from them. A
release's figures keep the name of the run that first recorded them, and a
later run that rebuilds the same layout to the byte and equals every recorded
figure is listed with the release that made it. Figures that rest on the
SRAM's typical-only view are estimates.

Release 1.7
-----------

Release 1.7 repairs two faults of the RTL of release 1.6 (commit b1b98e2),
each of which broke a rule of the interface specification without losing a
record, and lays both layouts out again. Changed since release 1.6:

- A bin that has waited 256 epochs or more is aged once a limit is applied.
  Each bin has an old flag, set by its age check when the epoch less the
  stamp reaches 128 and cleared by the claim, and an old bin has reached
  every limit (doc/plan.rst, section "Bank"). Before, such a bin was taken
  as its age modulo 256 and could leave up to 127 epochs late.
- A core reset no longer lets the core rewrite the snapshot register while
  the ring copies it. The core holds the snapshot acknowledge high through a
  core reset and for 12 cycles after it, as the transfer's, and a reset that
  finds it low takes the counters on its first edge. A snapshot cut by a
  core reset gives the counts from before the reset (interface
  specification, section "Resets"), and an assertion in the ring unit holds
  the register stable over the two ring edges before each copy.
- The testbench has a case for each, at the end of existing runs, that fails
  on the RTL of 1.6 (runs/repairs_17.rst).
- Both layouts were run again from synthesis. The release sets its 400 rows
  so that it keeps its outline, and its hold repair keeps 16 ps. The tree
  stage copies to the leaves the gates that the second tree gives a subtree,
  and keeps no SRAM on a net that clocks it more than 10 ps early when a
  later one was measured (flow/closure.rst, section "Clock tree"). The new
  layout records are runs/release_17.sha256 and runs/compact_17.sha256.
- The interface specification is exact in twelve more places, among them
  the ring's latency by edge, the STATUS bits' timing, and the order of the
  reset pins at power-up.
- The trial ECO's gate patches fit the 1.6 layouts only. The trial and its
  cases run at b1b98e2 and left CI (eco/trial/README.rst).

Runs
~~~~

``signoff_17_record`` is ``make signoff RECORD=1`` in a fresh clone of commit
30b5c2d with an empty build folder (53.8 minutes). It built both layouts to
the checksums of runs/release_17.sha256 and runs/compact_17.sha256, signed
off ``rsu``, ``rsu_1200`` and ``rsu_compact`` (28 checks each) with every own
check and both macro clock checks, and renewed runs/signoff.csv. On that
clone ``signoff run --release`` for each of the three configurations (run
``signoff_17_release``) gave SIGNOFF PASS, and ``make views top-trial`` and
``make handoff`` (run ``handoff_17``) built and read back both layouts'
views. The first layouts and the faults that the first sign-offs found are
in runs/signoff_17.rst. Commits after 30b5c2d change documents and records
only.

Rebuilding
~~~~~~~~~~

Run ``make signoff RECORD=1 handoff`` from an empty build folder. Both
layouts must match their checksum files. The trial ECO runs at b1b98e2.

Release 1.6
-----------

Release 1.6 changes neither layout, nor the RTL, testbench, constraints,
limits, pin order, spare plan, gate patches or the layout's scripts and
settings. It changes how CI runs and how the documents are laid out.
Changed since release 1.5 (commit 8e61de7):

- ``make ci`` runs its steps in three lanes side by side (simulation,
  release layout, and the derivative followed by the checks on both
  placements), with sign-off at 7 jobs in the first lane and 4 in the
  others, so the lanes take 15 cores at most. Each step writes
  ``build/ci/STEP.log``, a failed step is named with the end of its log, and
  ``make ci`` ends with a table of every step's lane, start and time, in
  which a step that did not run fails as well. Every check of 1.5 is still
  in CI, none moved to ``make signoff``. On an idle machine CI took 10.8
  minutes, against 20.1 minutes for the same steps in series (runs/ci_16.rst).
- The README is cut to the design, the release layout, one table of targets
  against the three configurations, how to build, and one line for each
  closed and open item. The release history moves here, and the worst paths,
  power tables, per-configuration figures and the derivative's picture to
  doc/plan.rst, section "Results". The hand-off views table moves to
  doc/integration.rst, section "Hand-off".

Runs
~~~~

``signoff_16_record`` is ``make signoff RECORD=1`` in a fresh clone of commit
e25b4a2 with an empty build folder (127 minutes). It rebuilt both layouts
with the checksums of runs/release_13.sha256 and runs/compact_14.sha256,
signed off ``rsu``, ``rsu_1200`` and ``rsu_compact`` (28 checks each) with
every own check and both macro clock checks, and left runs/signoff.csv
unchanged. ``make handoff`` on that clone (run ``handoff_16``) built and read
back both layouts' func and shift models, with the figures of release 1.5
(runs/signoff_16.rst). Commits after e25b4a2 change documents and records
only.

On that clone ``signoff run signoff/rsu_1200.toml --release`` and the same
for ``signoff/rsu.toml`` (run ``signoff_16_release``) gave SIGNOFF PASS with
29 checks passed and the record 23 of 23. The derivative's release run was
not repeated, and passed at 1.4.

``ci_16_base`` timed each step of ``make ci`` at 8e61de7 in series, 20.1
minutes on an idle machine. The new CI passed in clean clones with an empty
HOME in 10.8 minutes at e25b4a2 on an idle machine (``ci_16_b``), in 11.0
minutes at the same commit beside the record run (``ci_16_c``), and in 10.4
minutes at 2f9b006 beside a sign-off run (``ci_16_d``).
The placed DEFs of both layouts equal those of 8e61de7 to the byte.
``ci_16_fail``, a scratch clone with a constraint that names no port, exited 2
and named both synthesis steps (runs/ci_16.rst).

Rebuilding
~~~~~~~~~~

Run ``make signoff RECORD=1 handoff`` from an empty build folder, then ``make
eco-signoff ECO=trial`` and ``make eco-signoff ECO=trial LAYOUT=compact``.
Both layouts must match their checksum files.

Release 1.5
-----------

Release 1.5 holds the two layouts of release 1.4 and changes neither. The
release layout is that of release 1.3, unchanged to the byte, and is signed
off at two speed grades: ``rsu_1200`` with ``core_clk`` at 833 ps (1.2 GHz),
at which it is closed, and ``rsu`` at 909 ps (1.1 GHz). It keeps the outline,
pins, pin order, macro places and spare plan of releases 1.1 and 1.2, and
gates the SRAM port clocks to meet the block power goals. The compact
derivative ``rsu_compact`` is a layout of its own, closed and signed off at
909 ps.

The release's DEF and GDS still match runs/release_13.sha256 and the
derivative's match runs/compact_14.sha256, and ``make signoff`` now fails if
either differs. The RTL, testbench, constraints, pin order and limits are
those of 1.4. Changed since release 1.4 (commit 0a6a60a):

- ``make handoff`` writes Liberty models of each layout in shift mode at SS,
  TT and FF (``rsu_shift_SS.lib``, library ``rsu_shift_SS``, and so on) beside
  the func models, from the layout grade's shift constraints. They carry
  setup and hold on ``scan_in`` against its chain's clock and on ``scan_en``
  against each clock, clock-to-output on ``scan_out``, and the port arcs that
  shift mode times. The views check holds each shift model to the layout
  timed in shift mode by the func rule (3 ps or 2%), requires an arc compared
  in every port group that the mode times against a clock, and takes
  ``scan_en``'s arcs from the paths that each clock launches. ``make
  views-cases`` refuses a shift model without the ``scan_en`` arcs, naming
  ``scan_en`` (doc/integration.rst, section "Shift-mode models").
- ``make eco ECO=NAME LAYOUT=compact`` makes a metal-only change on the
  derivative under build/compact/eco, with its base checked against
  runs/compact_14.sha256, a gate-level patch of its own
  (eco/trial/patch_compact.txt) and the sign-off configuration
  signoff/rsu_compact_eco.toml. ``make eco-base-cases`` (CI) shows each
  layout's base check refusing the other layout's DEF (flow/eco.rst, section
  "Compact derivative", and runs/eco_trial_15.rst).
- The trial change is ported to the derivative on five spares in clusters 17
  and 21 (doc/images/rsu_compact_spares.svg, generated by ``make spare-map
  LAYOUT=compact``).
- ``make net-report`` lists a net's pins by slew with its wire and load, and
  ``make pin-slack`` the setup and hold through named pins. The derivative's
  60 ps clock-path transition is traced to a level-4 tree net that took two
  SRAM clock buffers (runs/compact_closure_14.rst, section "Clock-path
  transition").

Runs
~~~~

``signoff_15_record`` is ``make signoff RECORD=1`` in a fresh clone of commit
bdc9dc7 with an empty build folder (141.3 minutes). It rebuilt both layouts
with the checksums of runs/release_13.sha256 and runs/compact_14.sha256,
signed off ``rsu``, ``rsu_1200`` and ``rsu_compact`` with every own check and
both macro clock checks, and left runs/signoff.csv unchanged, since every
figure equalled the recorded one (runs/signoff_15.rst). The figures of both
layouts therefore keep the names of the runs of releases 1.3 and 1.4 that
first recorded them. The landing commit differs from bdc9dc7 in the hand-off
views, the ECO flow, report targets, documents, records and the CI list,
which ``make signoff`` does not read. Sign-off refuses ``--record`` and
``--release`` in one run, so the release runs are separate calls.

``make handoff`` on that clone (run ``handoff_15``) built and read back both
layouts' func and shift models. ``eco_trial_15_release`` signed off the
release's trial ECO again (SIGNOFF PASS, routed DEF unchanged) and
``eco_trial_15_signoff`` the derivative's (SIGNOFF PASS with frozen judged,
runs/eco_trial_15.rst), each in a fresh clone of commit 6716c2c. Later
commits change documents, records and the new rows of runs/signoff.csv for
the derivative's ECO only.

In a clean clone with an empty HOME, ``.ci/run`` passed in 24.0 minutes at
commit 0217036 with nothing else running on the machine (run ``ci_15``), and
in 21.6 and 27.1 minutes at commits ae49bc2 and c892ea9 beside sign-off runs.
That is above the 20-minute aim. The cases added in release 1.5 take seconds
(the ECO base cases under 5 s, the shift models' views cases under 1 s), and
the time of each CI step was not measured.

Rebuilding
~~~~~~~~~~

Run ``make signoff RECORD=1 handoff`` from an empty build folder, then ``make
eco-signoff ECO=trial`` and ``make eco-signoff ECO=trial LAYOUT=compact``.
Both layouts must match their checksum files.

Release 1.4
-----------

Release 1.4 holds the release 1.3 layout, rebuilt unchanged from the same
files, and adds the compact derivative ``rsu_compact``, the same RTL, pins and
constraints on a die 10% smaller (161.19 x 107.46 um) for a tighter core
tile. The derivative has its own synthesis, layout, sign-off configuration
and hand-off views, and is signed off at 1.1 GHz only. Changed since release
1.3 (commit 6bc82fd):

- ``LAYOUT=compact`` builds the derivative under ``build/compact`` with the
  settings of flow/compact.mk, which stand beside the release's in
  flow/flow.mk by stage. They are a 378-row outline in place of the 52%
  start, the macro columns at 81.8% of the core width, the ring spare area
  from the floorplan's keep-outs and a hold margin of 16 ps (doc/plan.rst,
  section "Compact derivative (release 1.4)", and review findings D1 to D5 in
  doc/design_review.rst).
- signoff/rsu_compact.toml includes the locked limits of the derivative (die
  at most 17,360 um2, hold at FF at least +9.3 ps) and the shared settings.
  ``make signoff`` signs off ``rsu``, ``rsu_1200`` and ``rsu_compact``, each
  with the own checks at its period, and fails if the release layout's DEF or
  GDS differs from runs/release_13.sha256.
- The floorplan check holds each layout to its own outline and start, and
  ``make floorplan-cases`` (CI) shows each layout's check refusing the
  other's placement. CI also synthesizes and places the derivative, checks
  its floorplan and macro clock gates and runs ``signoff run --early`` on its
  placed DEF.
- The congestion stage keeps its guides, and ``make congestion-map`` draws
  the placed design's global route with the channel's peak
  (scripts/congestion_map.py). scripts/band_density.py gives the free rows
  and the cell density by band (runs/compact_feasibility_14.rst).
- ``make handoff`` builds the derivative's views into build/compact/views,
  routes the trial top to its abstract, and shows that each layout's ECO base
  check refuses the other layout (``make eco-base-cases``, also in CI). Its
  DEF and GDS checksums are in runs/compact_14.sha256 (``make
  compact-checksum``), and ``make eco LAYOUT=compact`` takes it as its base.
- The grade settings no longer override a layout's own grade list, and the
  tool make include reads the derivative's settings when ``LAYOUT=compact``.
- ``make eco`` proves the rewired netlist equal to the patched RTL with the
  equivalence tool before it routes, and stops on anything but a proof. The
  proof goes through the same change on the base's placed netlist, in two
  jobs, as a direct job on the routed netlist gave no answer (flow/eco.rst,
  section "Equivalence before routing"). ``make eco-equiv-cases`` (CI, after
  the release layout) shows the first 1.3 trial patch, which took net1390 for
  the output enable's inverse, refused at rec_ready. The trial's routed DEF is
  unchanged (sha256 4822fcce...), and ``make eco`` takes 2.9 minutes where it
  took 1.5.

Runs
~~~~

``signoff_14_record`` is ``make signoff RECORD=1`` in a fresh clone of commit
c284968 with an empty build folder. It rebuilt the release layout with both
checksums of runs/release_13.sha256, rebuilt the derivative with the DEF and
GDS of runs/compact_14.sha256, signed off both grades and the derivative with
every own check, and left runs/signoff.csv unchanged, since every figure
equalled the recorded one (runs/signoff_14.rst). The release figures are
therefore those of release 1.3's runs, which they equal. Every figure of the
derivative equals that of the closing run ``signoff_14_compact``
(runs/compact_closure_14.rst), on the same layout. On that clone ``signoff
run signoff/rsu_compact.toml --release`` passed (29 passed, record 23 of 23,
run ``signoff_14_release``), and ``make handoff`` built and read back both
layouts' views. Later commits change documents, records, the ECO flow and the
CI list, none of which ``make signoff`` reads.

Rebuilding
~~~~~~~~~~

Run ``make signoff RECORD=1 handoff`` from an empty build folder, then
``signoff run signoff/rsu_compact.toml --release --out
build/compact/signoff/release``, and the same for ``signoff/rsu.toml`` and
``signoff/rsu_1200.toml`` if the release grades are to be held to the release
bars again. A rebuild must match both checksums of runs/release_13.sha256 and
of runs/compact_14.sha256.

Release 1.3
-----------

Release 1.3 clocks each SRAM port only on the cycles where its bank reads or
writes it, on the outline, pins, pin order, macro places and spare plan of
release 1.2. Changed since release 1.2 (commit d531055):

- Each SRAM port is clocked through a gate of its own (ICGx8DC, LVT), enabled
  by the bank's ``write_enable`` or ``read_enable`` register that already
  drives the port's enable, with ``scan_en`` as the test enable. Assertions in
  rsu_sram require each port's clock to follow its enable outside shift, and
  ``make gating-cases`` shows the testbench failing on a gate held open and on
  one held closed.
- Both grades' limits count power on the bench's workload window and hold the
  block's power (sign-off's figure less the drop adder) to 44.0 mW at 1.2 GHz
  and 40.5 mW at 1.1 GHz. The block draws 42.08 and 38.91 mW, from 75.90 and
  69.76 mW (estimates).
- The tree stage takes the SRAM gates' clock pins off the tree, keeps them out
  of leaf copying and hangs each SRAM's two gates on a buffer beside its clock
  pins, and takes out the single-load buffers in front of the gate copies
  before the second tree (flow/closure.rst, runs/closure_13.rst). The hold
  margin is 13 ps and the SRAM clock advance 5 ps, and FF hold is back to
  +11.3 ps.
- ``make macro-clock-check`` checks the 16 SRAM clock pins on the routed
  netlist in ``make signoff``, and on the placed netlist in CI.
- The GDS is written without time stamps, so a rebuild reproduces the GDS's
  checksum as well as the DEF's (runs/release_13.sha256).
- The trial ECO is ported to the 1.3 layout on spares chosen there, and
  ``make eco`` refuses any base but the 1.3 release.
- The power plan's scripts (``make power-plan``, ``make sram-activity``) split
  a power run by unit and kind and count the SRAM port edges in the window.

Runs
~~~~

Every run of release 1.3 is on the one layout that the committed files build
since commit 9426563, whose DEF and GDS checksums are in
runs/release_13.sha256. ``signoff_13_record`` is ``make signoff RECORD=1`` in
a fresh clone of commit 6287f63 with an empty build folder. It signed off both
grades, renewed runs/signoff.csv, and ran the own checks at each period and
the macro clock check. ``signoff_13_release`` is the release run of both
grades on that clone, ``handoff_13`` the hand-off views and top trial there,
and ``eco_trial_13`` the trial ECO (runs/signoff_13.rst,
runs/eco_trial_13.rst). The closing trials are in runs/closure_13.rst. Later
commits change records, documents, the worst-path report and the ECO's patch
and make target only.

Rebuilding
~~~~~~~~~~

Run ``make signoff RECORD=1 handoff`` from an empty build folder, then
``signoff run signoff/rsu.toml --release`` and the same for
``signoff/rsu_1200.toml`` (sign-off refuses ``--record`` and ``--release`` in
one run), and for the trial ECO ``make eco-signoff ECO=trial``. A rebuild must
match both checksums of runs/release_13.sha256.

Release 1.2 is commit d531055. Check it out and run ``make signoff RELEASE=1
handoff`` there from an empty build folder. Its layout's DEF checksum is in
runs/release_12.sha256 (its GDS carried dates, so only the DEF compares) and
its figures are in runs/signoff_12.rst. The limits locked since then add the
power window and goals, which that commit's copy lacks, so sign-off's lock
check fails there, and the 1.2 layout misses both power goals.

Release 1.2
-----------

Release 1.2 adds a 1.2 GHz speed grade to the layout of release 1.1. Changed
since release 1.1 (commit 1faa01c):

- A 1.2 GHz speed grade on the same outline, pins, pin order, macro places and
  spare plan. The layout is closed at 833 ps and signed off under both
  ``signoff/rsu_1200.toml`` and ``signoff/rsu.toml``. The RTL is that of 1.1,
  since repair at 833 ps closed every class (flow/closure.rst,
  runs/closure_12.rst).
- The core period comes from the grade. Each top configuration includes one
  limit file and the shared ``signoff/rsu_common.toml``, and the constraints
  read the period, the reset bound and the handshake bounds from the grade's
  design file. Open items stand in tb/pending.
- Hand-off constraints for each grade, ``rsu_func.sdc`` and ``rsu_shift.sdc``
  for 1.1 GHz and ``rsu_1200_func.sdc`` and ``rsu_1200_shift.sdc`` for
  1.2 GHz, each read back by the plain timer. The Liberty models are written
  at the layout grade.
- The trial ECO ported to the 1.2 layout, on spares chosen there, and a base
  check. ``make eco`` refuses a base whose DEF differs from the release's
  checksum.
- The bench's figure at both periods explained (runs/bench_periods.rst) and
  checked over eight seeds in CI.

Rebuilding
~~~~~~~~~~

Run ``make signoff RELEASE=1 handoff`` from an empty build folder, which signs
off both grades at the release bars, and for the trial ECO ``make
eco-signoff ECO=trial``. A rebuild must match runs/release_12.sha256 for the
DEF. The GDS differs only in the dates of its library and cell headers (BGNLIB
and BGNSTR records), so its checksum names the released file.

Release 1.1 is commit 1faa01c. Check it out and run ``make signoff handoff``
there. Its layout's checksums are in runs/release_11.sha256 and its figures in
runs/signoff_11.rst. Release 1.0 is commit 725950b.

Release 1.1
-----------

Release 1.1 (commit 1faa01c) kept the RTL, the outline and the pins of
release 1.0. Changed since 1.0:

- 680 spare cells in 40 clusters on an 8 x 5 grid, fixed in the base layers
  before placement, with tied inputs, their flops on the clock trees and scan
  chains (doc/plan.rst, section "Spare cells", and flow/spares.py).
- A metal-only ECO flow. ``make eco ECO=NAME`` puts a change onto free spares
  of the released database and reroutes the changed nets on M1 to M7, and
  ``make eco-signoff ECO=NAME`` signs it off with the release as the frozen
  start (flow/eco.rst). The trial change in eco/trial, never released, passed
  it (runs/eco_trial.rst).
- A 70 ps clock-path transition limit in the constraints, met at every
  corner.
- The tree builder bounded at 25 ps of skew and setup repaired to a 40 ps
  margin, which brought setup back from +34 ps to +69.6 ps and the skew with
  the gates' own pins from 80 ps to 60.6 ps once the spares were in
  (runs/spares_closure.rst).
- The cell audit counts the spares, and the clock report reads a limit set on
  several clocks at once.

The views are those of 1.0. They are the GDS with the SRAMs as named empty
cells, the final netlist without fill and taps (it lists the spares),
standalone constraints for the func and shift modes, an abstract LEF with
lanes to every signal pin, Liberty at SS, TT and FF, SPEF, the pin order and
the cell-list script. ``make handoff`` reads every view back against the
layout and routes a trial top to the abstract. doc/integration.rst gives the
notes for the chip team, spares and ECOs included.

Release 1.0 (commit 725950b) has its figures in runs/signoff_closing.rst and
runs/signoff_release.rst.

RTL freeze
----------

The RTL is frozen at commit 9f1c9f7, the last commit that changed rtl/ (the
SRAM's simulation model in rtl/macro/ has since gained its port events for
the testbench). The outline is the die at 1.5:1 nearest 52% utilisation.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 0 0 170.100 113.400 um (1.5:1)
   * - Core
     - 2.700 2.700 167.400 110.700 um (400 rows)

Later RTL changes need a reason from a report, a review or a failing test.
Release 1.2 kept this RTL. Release 1.3 changes it once, at commit 15dae06, for
a reason from the power report. The SRAM views took 70% of the block's power
on clock edges where the macros did nothing (doc/plan.rst, section "Power
recovery (release 1.3)"). Each SRAM port is now clocked through a gate of its
own (rtl/rsu_macro_clock_gate.sv, in rtl/rsu_sram.sv), and the rest of the
RTL is unchanged. Equivalence, the mutants and coverage ran again at both
grades.
