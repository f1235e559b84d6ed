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
doc/images/rsu_spares.svg (`make spare-map`). The derivative's layout is
shown in doc/plan.rst, section "Compact derivative (release 1.4)".

## Targets and results

Each row gives the specification's limit and the figure measured on each
configuration. Figures that rest on the SRAM's typical-only view are
estimates. The figures behind each row are in doc/plan.rst, section
"Results".

| Target | Specification's limit | `rsu_1200`, 833 ps | `rsu`, 909 ps | `rsu_compact`, 909 ps | Runs |
|---|---|---|---|---|---|
| Core clock period | at most 0.8335 ns at 1.2 GHz, 0.909 ns at 1.1 GHz | 0.833 ns | 0.909 ns | 0.909 ns | signoff_17_record |
| Die area, 1.5:1 | release at most 19,290 um2, derivative at most 17,360 um2 | 19,289 um2 | 19,289 um2 | 17,321 um2 | signoff_17_record |
| Block power on the workload window, TT (sign-off's figure less the SRAMs' drop adder) | at most 44.0 mW at 1.2 GHz, 40.5 mW at 1.1 GHz | 42.97 mW (estimate) | 39.73 mW (estimate) | 38.02 mW (estimate) | signoff_17_record |
| Setup at SS, 0.63 V, 100 C, 5% OCV, func and shift | met | +63.4 ps, +556.5 ps | +139.4 ps, +632.5 ps | +76.2 ps, +514.3 ps | signoff_17_record |
| Hold at FF between registers, and into an SRAM data pin | met, and at least +9.3 ps | +13.1 ps, +19.3 ps (estimate) | as at 1.2 GHz | +13.2 ps, +16.6 ps (estimate) | signoff_17_record, worst_paths_17 |
| Hold at SS | met | +38.8 ps | +38.8 ps | +42.1 ps | signoff_17_record |
| Port paths at SS, worst group | budgets of 365 ps in, 455 ps out | +75.5 ps | +151.5 ps | +85.6 ps | port_slack_17 |
| core_clk insertion at SS | at most 350 ps | 206.8 to 265.6 ps | 206.8 to 265.6 ps | 204.9 to 262.0 ps | signoff_17_record |
| core_clk skew at SS, every gate pin | at most 80 ps | 58.8 ps | 58.8 ps | 57.1 ps | signoff_17_record |
| Clock-path transition at SS | at most 70 ps (constraints) | 53.7 ps | 53.7 ps | 58.3 ps | signoff_17_record |
| SRAM clock pins, each gated by its own bank's enable | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 | signoff_17_record |
| SLVT share of logic instances | at most 32% | 4.38% | 4.38% | 3.93% | signoff_17_record |
| Spare cells | at least 1% | 680 (1.12%) | 680 (1.12%) | 680 (1.14%) | signoff_17_record |
| Scan enable in shift mode, hold at SS and FF | met | +52.6 ps, +21.5 ps | +52.6 ps, +21.5 ps | +95.6 ps, +33.4 ps | signoff_17_record |
| Static IR drop on VDD and VSS | at most 2% | 1.02%, 0.88% (estimate) | 0.93%, 0.81% (estimate) | 0.90%, 0.81% (estimate) | signoff_17_record |
| Throughput, bench | at least 3,500 per 1,000 cycles | 3,593 | 3,625 | 3,625 | signoff_17_record |
| Acceptance to bin write | at most 11 cycles | 9 cycles | 9 cycles | 9 cycles | signoff_17_record |
| Reset from all-X, scan shift | pass | pass | pass | pass | signoff_17_record |

## Sign-off status

All three configurations are signed off. The figures come from commit
30b5c2d, release 1.7, whose RTL repairs the bin age past 256 epochs and the
snapshot copy across a core reset, and whose two layouts are new. The record
run signoff_17_record, `make signoff RECORD=1` from an empty build folder in
a fresh clone of that commit, rebuilt both layouts to their checksums
(runs/release_17.sha256, runs/compact_17.sha256), gave SIGNOFF PASS for
`rsu`, `rsu_1200` and `rsu_compact` with every own check, and renewed
runs/signoff.csv. On that clone all three met the release bars
(`signoff run --release`, run signoff_17_release), and the hand-off views
of both layouts were built and read back (run handoff_17). Later commits
change documents and records only. The runs are in runs/signoff_17.rst, and
the release history, with how to rebuild each release, is in
doc/releases.rst.

## Building and testing

The main targets are these:

- `make ci` (the default, and the test command that .ci/run calls) runs
  every check of a landing in three lanes side by side, in 6 to 11 minutes
  on 15 cores (runs/ci_16.rst, runs/signoff_17.rst). The section below lists
  where each check runs.
- `make layout` takes the RTL to GDS at the 1.2 GHz grade (3.2 minutes from
  an empty build folder), and `make layout LAYOUT=compact` the derivative at
  909 ps into `build/compact` (3.5 minutes with its synthesis).
- `make signoff` builds the layout and signs off each grade
  (`signoff/rsu.toml`, `signoff/rsu_1200.toml`, into `build/signoff/GRADE`),
  each followed by the own checks at that grade's period (cell audit, clock
  and scan-enable reports, reset from all-X, scan shift with the SRAM port
  clocks). The macro clock check and the checksums of runs/release_17.sha256
  follow, and then the derivative the same way (`signoff/rsu_compact.toml`,
  runs/compact_17.sha256). `RECORD=1` renews runs/signoff.csv and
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
| CI, release lane (4 threads) | synthesis with its constraint checks, the cell-list cases, placement, the floorplan and scan check, the own checks' bad inputs, the layout to GDS, the ECO base cases, equivalence of the synthesized and placed netlists, the mutant proofs, the views cases |
| CI, compact lane (4 threads, sign-off at 4 jobs) | the derivative's synthesis, placement, floorplan check, `signoff run --early` and macro clock gates, then `--early` on the release, the floorplan, macro clock, reset, ECO patch and power cases, and the workload over eight seeds at both periods with its cases |
| commit b1b98e2 only | the trial ECO on the 1.6 layouts (`make eco ECO=trial`, also with `LAYOUT=compact`), its equivalence case (`make eco-equiv-cases`) and its bench with cases (`make eco-bench eco-bench-cases`), whose gate patches name cells and nets of those layouts (eco/trial/README.rst) |
| `make signoff` | the full sign-off of each configuration, the own checks at each period, the macro clock check of the routed netlists, both layouts' checksums |
| `make handoff` | the views of both layouts read back against them, the top trial, each layout's ECO base check refusing the other |

CI holds every check of release 1.6 except the trial ECO's, which run at
b1b98e2. The step times before and after the lanes are in runs/ci_16.rst.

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

- The RTL repairs of release 1.7, each with a testbench case that fails on the RTL of 1.6 (runs/repairs_17.rst).
- Sign-off of `rsu_1200`, `rsu` and `rsu_compact` from an empty build folder, both layouts to their checksums, and the release bars on all three (runs/signoff_17.rst).
- Hand-off views of both layouts, func and shift models, read back against the layouts (doc/integration.rst, section "Hand-off").
- Block power goals at both grades, by 1.0 and 0.8 mW (estimates, doc/plan.rst, section "Power on the workload").
- The trial metal-only ECO, signed off on the 1.6 layouts of commit b1b98e2, where its patches and cases still run (eco/trial/README.rst).
- CI within its 20-minute aim, in three lanes (runs/ci_16.rst, and runs/signoff_17.rst for 1.7).

Open:

- The metal-only ECO flow has not been tried on the 1.7 layouts, whose cells and nets have other names than the trial's patches (eco/trial/README.rst).
- The ECO's proof goes through the base's placed netlist, so a patch on a net made after placement stops unproved (flow/eco.rst, section "Equivalence before routing").
- A new `ring_clk` register in an ECO has four spare flops (flow/eco.rst, section "Compact derivative").
- Both layouts clock their SRAMs after the flops' mean at SS (13.5 ps in the release, 9.5 ps in the derivative) instead of 5 ps ahead, and the derivative's cells fill 72.0% of its core (doc/plan.rst, section "Results").
- The testbench never writes a snapshot in the three ring cycles after a core reset clears the counters, where the counts from before the reset are allowed (runs/repairs_17.rst, section "Not reached").
- The 1.1 GHz grade shares the Liberty models written at the 1.2 GHz grade's constraints (doc/integration.rst, section "Speed grades").
- The SRAM's timing, power and drop rest on its typical-only view, the three SPEF files are one extraction, and no top with a supply mesh has been tried (doc/integration.rst, section "Open points").
- Sign-off's mutant run lists two control survivors and the bank 2 read gate held open (runs/mutant_survivors.rst).
- The drc deck runs on 44 of the release die's 216 windows and 38 of the derivative's 187 (runs/signoff_closing.rst, section "Not checked").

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
