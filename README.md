# rsu: ray sorting unit

The ray sorting unit sits between the ray generation front end and the
traversal dispatcher of a GPU ray-tracing core. It takes up to four ray or
hit records a cycle, converts each ray origin to a grid cell, interleaves the
cell bits with the direction octant, hashes the key by a constant multiply in
canonic signed-digit form, and gathers records of equal hash into bins held in
eight 128x64 register-file macros. Full bins, and bins that have waited past a
programmed age, leave as packets of up to 16 entries on a 128-bit output. A
32-bit register ring on `ring_clk` (200 MHz) carries the configuration and
counters. The block is built flat on ASAP7 with the yield-approved cell list,
and each SRAM port is clocked only on the cycles where its bank reads or
writes it. One release layout is signed off at two speed grades, `rsu_1200`
with `core_clk` at 833 ps (1.2 GHz) and `rsu` at 909 ps (1.1 GHz). The
compact derivative `rsu_compact` is the same RTL, pins and constraints on a
layout of its own with a die 10% smaller, signed off at 909 ps.

<img src="doc/images/rsu_layout.png" alt="Routed release layout" width="480">

The routed release layout (`make final-image`) is a 170.1 x 113.4 um die at
1.5:1, with eight SRAMs in two rows facing west, record pins on the west edge
and packet pins on the east edge. The 40 spare clusters are drawn in
doc/images/rsu_spares.svg (`make spare-map`), with the three that the trial
ECO uses in orange. The derivative's layout is shown in doc/plan.rst, section
"Compact derivative (release 1.4)".

## Targets and results

Each row gives the specification's limit and the figure measured on each
configuration. Figures that rest on the SRAM's typical-only view are
estimates. The figures behind each row are in doc/plan.rst, section
"Results".

| Target | Specification's limit | `rsu_1200`, 833 ps | `rsu`, 909 ps | `rsu_compact`, 909 ps | Runs |
|---|---|---|---|---|---|
| Core clock period | at most 0.8335 ns at 1.2 GHz, 0.909 ns at 1.1 GHz | 0.833 ns | 0.909 ns | 0.909 ns | signoff_13_record, signoff_14_record |
| Die area, 1.5:1 | derivative at most 17,360 um2 | 19,289 um2 | 19,289 um2 | 17,321 um2 | signoff_14_record |
| Block power on the workload window, TT (sign-off's figure less the SRAMs' drop adder) | at most 44.0 mW at 1.2 GHz, 40.5 mW at 1.1 GHz | 42.08 mW (estimate) | 38.91 mW (estimate) | 38.92 mW (estimate) | signoff_13_record, signoff_14_record |
| Setup at SS, 0.63 V, 100 C, 5% OCV, func and shift | met | +61.2 ps, +535.1 ps | +137.2 ps, +611.1 ps | +63.1 ps, +641.7 ps | signoff_13_record, signoff_14_record |
| Hold at FF between registers, and into an SRAM data pin | met, and at least +9.3 ps | +11.3 ps, +14.7 ps (estimate) | as at 1.2 GHz | +12.5 ps, +17.3 ps (estimate) | signoff_13_record, worst_paths_13, signoff_14_record, worst_paths_14 |
| Hold at SS | met | +33.3 ps | +33.3 ps | +39.6 ps | signoff_13_record, signoff_14_record |
| Port paths at SS, worst group | budgets of 365 ps in, 455 ps out | +72.4 ps | +148.4 ps | +75.5 ps | port_slack_13, port_slack_14 |
| core_clk insertion at SS | at most 350 ps | 207.9 to 256.8 ps | 207.9 to 256.8 ps | 192.7 to 247.8 ps | signoff_13_record, signoff_14_record |
| core_clk skew at SS, every gate pin | at most 80 ps | 49.0 ps | 49.0 ps | 55.1 ps | signoff_13_record, signoff_14_record |
| Clock-path transition at SS | at most 70 ps (constraints) | 48.8 ps | 48.8 ps | 60.0 ps | signoff_13_record, signoff_14_record |
| SRAM clock pins, each gated by its own bank's enable | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 | signoff_13_record, signoff_14_record |
| SLVT share of logic instances | at most 32% | 5.92% | 5.92% | 4.26% | signoff_13_record, signoff_14_record |
| Spare cells | at least 1% | 680 (1.16%) | 680 (1.16%) | 680 (1.14%) | signoff_13_record, signoff_14_record |
| Scan enable in shift mode, hold at SS and FF | met | +58.4 ps, +18.1 ps | +58.4 ps, +18.1 ps | +66.3 ps, +25.2 ps | signoff_13_record, signoff_14_record |
| Static IR drop on VDD and VSS | at most 2% | 1.02%, 0.88% (estimate) | 0.93%, 0.81% (estimate) | 0.90%, 0.81% (estimate) | signoff_13_record, signoff_14_record |
| Throughput, bench | at least 3,500 per 1,000 cycles | 3,593 | 3,625 | 3,625 | signoff_13_record, signoff_14_record |
| Acceptance to bin write | at most 11 cycles | 9 cycles | 9 cycles | 9 cycles | signoff_13_record, signoff_14_record |
| Reset from all-X, scan shift | pass | pass | pass | pass | signoff_13_record, signoff_14_record |
| Metal-only ECO, trial change | signs off against the layout with frozen judged | SIGNOFF PASS, setup +58.8 ps | signed off at 1.2 GHz only | SIGNOFF PASS, setup +63.1 ps, hold +12.5 ps | eco_trial_13, eco_trial_15_release, eco_trial_15_signoff |

## Sign-off status

All three configurations are signed off. The figures come from commit
e25b4a2: the record run signoff_16_record, `make signoff RECORD=1` from an
empty build folder in a fresh clone of that commit, rebuilt both layouts to
their checksums (runs/release_13.sha256, runs/compact_14.sha256), gave
SIGNOFF PASS for `rsu`, `rsu_1200` and `rsu_compact` with every own check,
and equalled every recorded figure (runs/signoff_16.rst). Later commits
change documents and records only. The release figures were first recorded
in release 1.3's runs and the derivative's in release 1.4's, and the table
keeps those run names. The release history, with the runs of each release
and how to rebuild it, is in doc/releases.rst.

## Building and testing

The main targets are these:

- `make ci` (the default, and the test command that .ci/run calls) runs
  every check of a landing in three lanes side by side, in about 11 minutes
  on 15 cores. The section below lists where each check runs.
- `make layout` takes the RTL to GDS at the 1.2 GHz grade (3.2 minutes from
  an empty build folder), and `make layout LAYOUT=compact` the derivative at
  909 ps into `build/compact` (3.5 minutes with its synthesis).
- `make signoff` builds the layout and signs off each grade
  (`signoff/rsu.toml`, `signoff/rsu_1200.toml`, into `build/signoff/GRADE`),
  each followed by the own checks at that grade's period (cell audit, clock
  and scan-enable reports, reset from all-X, scan shift with the SRAM port
  clocks). The macro clock check and the checksums of runs/release_13.sha256
  follow, and then the derivative the same way (`signoff/rsu_compact.toml`,
  runs/compact_14.sha256). `RECORD=1` renews runs/signoff.csv and
  `RELEASE=1` adds the release bars, and sign-off refuses both in one run.
- `make handoff` builds both layouts' views into `build/views` and
  `build/compact/views`, reads them back, routes a trial top to each abstract
  and shows each layout's ECO base check refusing the other
  (doc/integration.rst, section "Hand-off").
- `make eco ECO=NAME` checks the base layout against its checksum record,
  puts the change in `eco/NAME` onto spare cells, proves the rewired netlist
  equal to the patched RTL, reroutes M1 to M7 and writes the results to
  `build/eco/NAME`. `make eco-signoff ECO=NAME` signs it off against the
  release as its frozen start at 1.2 GHz (flow/eco.rst).

`LAYOUT` is `release` (the default) or `compact`. With `LAYOUT=compact` every
target works on the derivative with the settings of flow/compact.mk, under
`build/compact`, and the ECO takes eco/NAME/patch_compact.txt and
signoff/rsu_compact_eco.toml at 909 ps. `GRADE` picks the grade of the own
checks and reports (`rsu` or `rsu_1200`, by default the layout grade
`rsu_1200`). The core period is stated once per grade. design.json holds the
1.1 GHz grade's, scripts/grade_design.py writes each grade's design file from
it with the period of signoff/GRADE.limits.toml, and the constraints read the
period from the design file that `RSU_DESIGN` names. `build/` is meant to be
a link to a folder outside the checkout.

Reports on a built layout come from `make worst-paths` (five worst endpoints
a mode), `make plan-classes` (setup endpoints by closure class), `make
port-slack` (each port group at both grades), `make leakage` (by threshold
flavour), `make power-plan` (power by unit and kind, registers behind clock
gates, set by `POWER_TABLES` and `POWER_NETLIST`), `make sram-activity` (SRAM
port edges in the bench's workload window), `make net-report` and `make
pin-slack`.

### Where each check runs

Each CI step writes build/ci/STEP.log, and `make ci` ends with a table of
every step's lane, start and time. A failed step is named with the end of
its log, and a step that did not run fails CI as well.

| Where | Checks |
|---|---|
| CI, first | model tests, the grade check, the grades' design files |
| CI, simulation lane (sign-off at 7 jobs) | `signoff run --only lock,design,bench` at both grades, mutants, coverage, SRAM port gate cases |
| CI, release lane (4 threads) | synthesis with its constraint checks, the cell-list cases, placement, the floorplan and scan check, the own checks' bad inputs, the layout to GDS, the ECO base and equivalence cases, equivalence of the synthesized and placed netlists, the mutant proofs, the views cases |
| CI, compact lane (4 threads, sign-off at 4 jobs) | the derivative's synthesis, placement, floorplan check, `signoff run --early` and macro clock gates, then `--early` on the release, the floorplan, macro clock, reset, ECO patch and power cases, the ECO bench and its cases, and the workload over eight seeds at both periods with its cases |
| `make signoff` | the full sign-off of each configuration, the own checks at each period, the macro clock check of the routed netlists, both layouts' checksums |
| `make handoff` | the views of both layouts read back against them, the top trial, each layout's ECO base check refusing the other |

CI holds every check it held before release 1.6. The step times before and
after the lanes are in runs/ci_16.rst.

## Tools

The project's sign-off is the machine's `signoff` command (1.6d). Synthesis,
the router, the simulator and the equivalence tool are listed with their
versions and the steps they run in tools/README.rst, and everything that
names them stays in tools/. The flow also needs OpenROAD and OpenSTA,
KLayout's Python module (GDS merge), Verilator, sby with yices (mutant
proofs), ImageMagick (the spare map's PNG), Python 3 with pytest, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Closed and open

Closed:

- Sign-off of `rsu_1200`, `rsu` and `rsu_compact` from an empty build folder, both layouts to their checksums (runs/signoff_16.rst).
- The release bars on `rsu_1200` and `rsu`, met again at 1.6 with the record 23 of 23 (runs/signoff_16.rst).
- Hand-off views of both layouts, func and shift models, read back against the layouts (doc/integration.rst, section "Hand-off").
- Block power goals at both grades, by 1.9 and 1.6 mW (estimates, doc/plan.rst, section "Power on the workload").
- Trial metal-only ECO signed off on both layouts (runs/eco_trial_13.rst, runs/eco_trial_15.rst).
- CI within its 20-minute aim: 10.8 minutes on an idle machine in three lanes, against 20.1 minutes for the same steps in series (runs/ci_16.rst).

Open:

- The ECO's proof goes through the base's placed netlist, so a patch on a net made after placement stops unproved (flow/eco.rst, section "Equivalence before routing").
- Each layout has its own gate-level patch, the flow is proved on one trial a layout, and a new `ring_clk` register has four spare flops (flow/eco.rst, section "Compact derivative").
- The trial ECO's reset value is not visible to sign-off's bench and is checked by probes in the simulator (runs/eco_trial.rst, section "Sign-off").
- The derivative's 60.0 ps clock-path transition comes from SRAM buffers sharing a tree net, to be bounded at the next layout change (runs/compact_closure_14.rst, section "Clock-path transition").
- The derivative's cells fill 73.9% of the free rows and its SRAMs are clocked 6.5 ps late (doc/plan.rst, section "Worst paths of the compact derivative").
- The release's SRAMs are clocked 4 ps after the flops' mean instead of 5 ps ahead (doc/plan.rst, section "Worst paths at 1.2 GHz").
- The clock network draws 0.47 mW more than in release 1.2, not pursued since both goals pass (doc/plan.rst, section "Power on the workload").
- The 1.1 GHz grade shares the Liberty models written at the 1.2 GHz grade's constraints (doc/integration.rst, section "Speed grades").
- The SRAM's timing, power and drop rest on its typical-only view, the three SPEF files are one extraction, and no top with a supply mesh has been tried (doc/integration.rst, section "Open points").
- Sign-off's mutant run lists two control survivors and a third since the port gates (runs/mutant_survivors.rst, section "14: read gate held open").
- The drc deck runs on 44 of the die's 216 windows (runs/signoff_closing.rst, section "Not checked").
- The derivative last met the release bars (`--release`) at 1.4, on the same layout as now (doc/releases.rst, section "Release 1.4").

## Repository

| Folder | Contents |
|---|---|
| doc/ | plan (specification, pipeline, floorplan, clocking, sizes, results), interface specification, design review, integration notes, releases |
| rtl/ | SystemVerilog RTL, one module per file, and the SRAM's own simulation model in rtl/macro/ |
| tb/ | self-checking top-level testbench, twelve runs, open items (tb/pending) |
| model/ | reference model and cycle-level throughput model (Python) |
| constraints/ | constraints for the func and shift modes |
| flow/ | layout stages, floorplan and pin scripts, the pin-order file, GDS merge, hand-off views, metal-only ECO stage, the compact derivative's settings |
| eco/ | metal-only changes, each with its RTL patch, its gate-level patches onto spare cells and its bench additions |
| scripts/ | cell list, own checks, views checks, ECO patch check and report |
| tools/ | everything that names the four implementation tools |
| signoff/ | sign-off configurations of both grades, the compact derivative and the ECO, shared settings, locked limits |
| runs/ | run table and records |
| tests/ | unit benches, own check benches, formal proof, bad inputs and vectors |
