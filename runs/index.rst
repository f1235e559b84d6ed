Runs
====

One line per run that decided something. Slack is at the SS corner unless
noted. Area is standard cells plus the eight SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - model_throughput
     - model
     - 
     - 
     - 
     - 
     - 
     - 
   * - synth_first
     - synthesis
     - -154.5
     - -38.3
     - 
     - 
     - 
     - 9,172
   * - place_first
     - placement
     - +31.0
     - 0
     - 
     - 0.099 (placer)
     - 
     - 10,675
   * - cts_first
     - clock tree
     - +32.7
     - 0
     - +10.0
     -
     -
     - 11,067
   * - route_first
     - detailed route
     - 
     - 
     - 
     - 0
     - 858
     - 11,048
   * - finish_first
     - sign-off timing
     - +37.4
     - 0
     - +7.4
     - 0
     - 0
     - 11,148
   * - cts_gates
     - finish
     - +25.4
     - 0
     - +9.6
     - 0
     - 0
     - 11,177
   * - drc_m6
     - sign-off drc, grid, ir
     - 
     - 
     - 
     - 
     - 0
     - 
   * - synth_depth
     - synthesis at depths 3, 4, 5
     - 
     - 
     - 
     - 
     - 
     - 9,186 (depth 4)
   * - signoff_first
     - whole sign-off (FAIL: structure, crossings, drc, record)
     - +37.7
     - 0
     - +6.4
     - 0
     - 11
     - 11,074
   * - signoff_second
     - whole sign-off (FAIL: electrical, slew)
     - +34.6
     - 0
     - +8.6
     - 0
     - 0
     - 11,097
   * - signoff_pass
     - whole sign-off, SIGNOFF PASS
     - +74.1
     - 0
     - +8.8
     - 0
     - 0
     - 11,097
   * - slvt_count
     - audit of the signoff_pass layout, rebuilt
     - 
     - 
     - 
     - 
     - 
     - 
   * - scan_enable
     - shift-mode timing of the enable pins
     - +3,322 (enable pins)
     - 0
     - +28.5 (FF, enable pins)
     - 
     - 
     - 
   * - accept_to_write
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
   * - mutant_survivors
     - four-state bench and formal proof
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff_outline
     - whole sign-off, 1.5:1 die (FAIL: constrained, record; goals open)
     - +36.5
     - 0
     - +9.0
     - 0
     - 0
     - 11,153
   * - signoff_closing
     - whole sign-off, 1.5:1 die, SIGNOFF PASS
     - +92.4
     - 0
     - +8.2
     - 0
     - 0
     - 11,200
   * - hold_margin_trial
     - sign-off slack, HOLD_MARGIN 20 (not taken)
     - +71.3
     - 0
     - +15.0
     - 0
     - 0
     - 11,617 (layout's count, taps in)
   * - signoff_release
     - empty build folder (64a3e5c, then 2b75807), whole sign-off, views, top trial and --release, SIGNOFF PASS
     - +92.4
     - 0
     - +8.2
     - 0
     - 0
     - 11,200
   * - top_route_trial
     - top-level route to the abstract, then to the fixed abstract
     - 
     - 
     - 
     - 0
     - 2,526, then 0
     - 
   * - spares_closure
     - sign-off slack and clock report, 1.1 layouts with spares (four layouts, the last taken)
     - +54.0, +34.0, +79.7, +69.6
     - 0
     - +8.7, +7.8, +8.8, +9.3
     - 0
     - 0
     - 
   * - signoff_11
     - whole sign-off of the 1.1 layout with spares (fcccd16), SIGNOFF PASS, recorded
     - +69.6
     - 0
     - +9.3
     - 0
     - 0
     - 11,274
   * - eco_trial1
     - whole sign-off of the trial ECO (FAIL: record, no row for the configuration)
     - +63.3
     - 0
     - +9.3
     - 0
     - 0
     - 11,274
   * - eco_trial
     - whole sign-off of the trial ECO with --record, frozen judged
     - +63.3
     - 0
     - +9.3
     - 0
     - 0
     - 11,274
   * - signoff_release_11
     - empty build folder (5be1d22): whole sign-off, views, top trial, --release and the trial ECO's sign-off, all SIGNOFF PASS
     - +69.6
     - 0
     - +9.3
     - 0
     - 0
     - 11,274
   * - bench_periods
     - bench workload at 0.909 and 0.833 ns over seeds 1 to 32 (1faa01c with uncommitted changes), every figure at or above 3,500
     - 
     - 
     - 
     - 
     - 
     - 
   * - plan_11_at_833
     - static timing of the routed 1.1 layout (1faa01c) at 833 ps on its sign-off parasitics, 16 endpoints fail (closure_12)
     - -6.8
     - -0.05
     - 
     - 
     - 
     - 11,274
   * - closure_12
     - the 1.1 flow at 833 ps (8028957): synthesis to GDS, flow's own extraction; the 1.2 layout
     - +59.0
     - 0
     - +8.3
     - 0
     - 0
     - 11,285
   * - signoff_12
     - whole sign-off of the 1.2 layout at 1.2 GHz (rsu_1200), 28 passed, FAIL only on record (no row yet); own checks at 833 ps pass
     - +64.6
     - 0
     - +6.9
     - 0
     - 0
     - 11,285
   * - eco_trial_12
     - whole sign-off of the trial ECO on the 1.2 layout at 1.2 GHz, --record, frozen judged, SIGNOFF PASS (29)
     - +65.1
     - 0
     - +6.9
     - 0
     - 0
     - 11,285
   * - signoff_12_record
     - fresh clone of e1fc254, empty build folder: layout rebuilt (DEF checksum equal), make signoff RECORD=1, SIGNOFF PASS at both grades (28 each), own checks pass at both periods
     - +64.6 (+140.6 at 1.1 GHz)
     - 0
     - +6.9
     - 0
     - 0
     - 11,285
   * - signoff_12_release
     - signoff run --release on the same clone, rsu_1200 then rsu, SIGNOFF PASS (29 each, record 22 of 22)
     - +64.6
     - 0
     - +6.9
     - 0
     - 0
     - 11,285
   * - base12_rsu_1200
     - sign-off's power and IR-drop checks of the release 1.2 layout (d531055 rebuilt at 3433a12, release DEF) at 1.2 GHz on the workload window: power_mw 102.30, block 75.90 mW against 44.0 (estimate)
     - 
     - 
     - 
     - 
     - 
     - 
   * - base12_rsu
     - the same at 1.1 GHz: power_mw 93.76, block 69.76 mW against 40.5 (estimate)
     - 
     - 
     - 
     - 
     - 
     - 
   * - power_plan_13
     - power of both base12 runs by unit and kind, registers behind clock gates (78.7%), SRAM port edges in the bench's window, block with gated SRAM ports 41.64 and 38.51 mW (estimate)
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco_trial_13
     - make eco of the trial on the trial-3 layout (0d186c5), then on the release layout (9426563), the stage's own extraction; an OR2 on bank_pointer[2]'s D gave -28.5, the AO22 patch kept; sign-off in eco_trial_13
     - +44.1
     - 0
     - +10.6
     - 
     - 0
     - 
   * - closure_13_trial1
     - make layout on the gated RTL (15dae06), gates hung straight on the tree: skew 105.0 ps at SS over 80, own clock report fails; power check 69.79 mW, block 43.39 (runs pwr_try1; closure_13)
     - +48.6 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 
     - 
   * - closure_13_trial2
     - one buffer beside each SRAM's gates, hold margin 14 ps: skew 79.2 ps, flow setup +17.7 ps, 614 more buffers (closure_13)
     - +17.7 (flow)
     - 0
     - +14.0 (flow)
     - 0
     - 
     - 
   * - closure_13_trial3
     - advance 5 ps, hold margin 13 ps, best measured net kept (0d186c5): skew 70.5 ps; sign-off slack check (slack_try3) and power checks (pwr_try3, pwr_try3_rsu): block 43.23 and 39.98 mW
     - +59.6
     - 0
     - +10.2
     - 0
     - 
     - 
   * - closure_13_trial4
     - single-load buffers in front of the gate copies taken out (9426563): skew 48.9 ps, 6,888 buffers; slack_try4, pwr_try4, pwr_try4_rsu: block 42.08 and 38.91 mW
     - +61.2
     - 0
     - +11.3
     - 0
     - 
     - 
   * - macro_clock_12
     - make macro-clock-check on the release 1.2 layout's routed netlist: MACRO CLOCKS FAIL, 16 of 16 pins missed (closure_13)
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff_13_record
     - fresh clone of 6287f63, empty build folder: layout rebuilt (DEF of trial 4), make signoff RECORD=1, SIGNOFF PASS at both grades (28 each), block power 42.078 and 38.914 mW, own checks and macro clock check pass (signoff_13)
     - +61.2 (+137.2 at 1.1 GHz)
     - 0
     - +11.3
     - 0
     - 0
     - 11,317
   * - handoff_13
     - make handoff on that clone: views read back at SS, TT and FF (2,932 arcs, worst -4.43 ps), top trial 751 of 751 pins, 0 router violations
     - 
     - 
     - 
     - 
     - 0
     - 
   * - port_slack_13
     - make port-slack on the parasitics of signoff_13_record: worst port setup at SS +72.4 ps at 1.2 GHz (packet outputs), +148.4 ps at 1.1 GHz; port hold at FF +12.5 ps (ring_in)
     - +72.4
     - 0
     - +12.5
     - 
     - 
     - 
   * - worst_paths_13
     - make worst-paths on the same parasitics: five worst endpoints a mode and corner, and the SRAM input pins (hold at FF +14.7 ps into bank 3's wdata_in[61], estimate)
     - +60.1
     - 0
     - +11.3
     - 
     - 
     - 
   * - signoff_13_release
     - signoff run --release on the signoff_13_record clone after pulling its record: SIGNOFF PASS rsu_1200 and rsu, 29 passed each, record 23 of 23 equal
     - +61.2 (+137.2 at 1.1 GHz)
     - 0
     - +11.3
     - 0
     - 0
     - 11,317
   * - eco_trial_13_signoff
     - make eco-signoff ECO=trial RECORD=1 on the release layout: SIGNOFF FAIL (gatesim, equiv, rtl, power, ir, goals), frozen 11 of 11 and slack pass; the patch's net1390 is the output enable itself on this layout (eco_trial_13)
     - +58.7
     - 0
     - +11.3
     - 0
     - 0
     - 
   * - eco_trial_13_signoff2
     - make eco-signoff ECO=trial RECORD=1 on the release layout with the AND2 patch: SIGNOFF PASS, 29 passed, frozen 11 of 11 at 1.2 GHz, block power 42.08 mW (eco_trial_13)
     - +58.8
     - 0
     - +11.3
     - 0
     - 0
     - 11,317
   * - compact_feasibility
     - make place congestion congestion-map LAYOUT=compact at 5f88dfa: 378-row outline, start 58.22%, placed cells 68.1% of the free rows, 9 gcell edges over by 9 tracks with free tracks, channel's tightest area 97% (compact_feasibility_14)
     - +3.3
     - 0
     - 
     - 9 edges, none short
     - 
     - 10,774
   * - compact_closure_1
     - make layout LAYOUT=compact with the release's margins (5f88dfa), then sign-off's slack alone (compact_quick_1): hold +9.46 ps at FF on a scan link, 0.16 ps over the goal; hold margin raised to 16 ps (compact_closure_14)
     - +73.8
     - 0
     - +9.5
     - 0
     - 0
     - 11,408
   * - signoff_14_compact
     - make signoff LAYOUT=compact RECORD=1 on the layout of 7899412 (hold margin 16 ps): SIGNOFF PASS rsu_compact, 28 passed, 17,321 um2, block 38.92 mW, IR 0.90/0.81%; own checks failed to start, then passed at dd46b27 on the same layout (compact_closure_14)
     - +63.1
     - 0
     - +12.5
     - 0
     - 0
     - 11,391
   * - worst_paths_14, port_slack_14
     - make worst-paths port-slack LAYOUT=compact GRADE=rsu_compact on the parasitics of signoff_14_compact: ports worst +75.5 ps (rec_data), SRAM input pins' hold +17.3 ps at FF (estimate)
     - +63.1
     - 0
     - +12.5
     - 
     - 
     - 
   * - handoff_14
     - make handoff LAYOUT=compact on the same layout: views in build/compact/views, 2,932 arcs a corner (worst -5.14 ps), top trial 751 of 751 pins and no violation, ECO base check refuses the derivative
     - 
     - 
     - 
     - 
     - 0
     - 
   * - signoff_14_record
     - make signoff RECORD=1 in a fresh clone of c284968, empty build folder, 130.2 min: SIGNOFF PASS rsu, rsu_1200 and rsu_compact (28 each), own checks and macro clock checks pass, release DEF and GDS match release_13.sha256, derivative's match compact_14.sha256, record unchanged (signoff_14)
     - +61.2 (+137.2, +63.1 compact)
     - 0
     - +11.3 (+12.5 compact)
     - 0
     - 0
     - 11,317 (11,391 compact)
   * - eco_equiv_14
     - make eco-equiv-cases and make eco ECO=trial on the release layout at ad04463: net1390 patch refused by the rtl job at rec_ready (layout job 13 s, rtl job 18 s); trial patch proved (12 s and 47 s), make eco 2.9 min, routed DEF unchanged (4822fcce...)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - signoff_14_release, handoff_14_record
     - on the signoff_14_record clone: signoff run signoff/rsu_compact.toml --release, SIGNOFF PASS, 29 passed, record 23 of 23 (32.6 min); make handoff, both layouts' views read back, top trial 751 of 751 pins on each abstract (signoff_14)
     - +63.1
     - 0
     - +12.5
     - 0
     - 0
     - 11,391
   * - eco_trial_15, eco_trial_15_only
     - make eco ECO=trial LAYOUT=compact on the derivative (dd46b27), 3.7 min: 5 spares in clusters 17 and 21, 13 nets, +62.9 um, both equivalence jobs proved, no routing violation; signoff run --only slack,frozen,electrical: 3 passed, frozen 11 of 11; --only equiv: 6 of 6 (eco_trial_15)
     - +63.1
     - 0
     - +12.5
     - 
     - 0
     - 
   * - clock_net_15
     - make net-report on both layouts with sign-off's extraction, on the signoff_15_record clone at 6716c2c: worst clock-path pin clkbuf_leaf_76_core_clk/A on clknet_4_8__f_core_clk, BUFx16f, 13 loads, 135.0 um, 43.23 fF, 60.0 ps at SS; two SRAM clock buffers on that net add about 8 ps (placement estimate) (compact_closure_14, section Clock-path transition)
     - 
     - 
     - 
     - 
     - 
     - 
   * - views_15_release, views_15_compact
     - make views on each layout with the shift models, before the record run (release on its own extraction, derivative on sign-off's): 2,932 func and 2,940 shift arcs a corner within 3 ps or 2%, worst scan_out[4] -4.39 ps and scan_out[7] -5.14 ps at SS; make views-cases refuses the shift model without scan_en
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci_15_trial
     - .ci/run in a clean clone of ae49bc2 with an empty HOME, beside the record run: pass in 21.6 min
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff_15_record
     - make signoff RECORD=1 JOBS=8 in a fresh clone of bdc9dc7, empty build folder, 141.3 min: SIGNOFF PASS rsu, rsu_1200 and rsu_compact (28 each), own checks and macro clock checks pass, release DEF and GDS match release_13.sha256 and the derivative's compact_14.sha256, record unchanged (signoff_15)
     - +61.2 (+137.2, +63.1 compact)
     - 0
     - +11.3 (+12.5 compact)
     - 0
     - 0
     - 11,317 (11,391 compact)
   * - handoff_15
     - make handoff on that clone at 6716c2c, 8.2 min: both layouts' func and shift models read back on sign-off's extraction, 2,932 and 2,940 arcs a corner, worst -4.43 ps (release) and -5.14 ps (derivative) at SS; top trial 751 of 751 pins on each abstract; eco-base-cases pass (signoff_15)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - eco_trial_15_release
     - make layout, make eco ECO=trial and make eco-signoff ECO=trial in a fresh clone of 6716c2c: routed DEF 4822fcce... as at 1.3, SIGNOFF PASS rsu-eco-trial with frozen judged, 30 passed, 40.3 min (signoff_15)
     - +58.8
     - 0
     - +11.3
     - 
     - 0
     - 
   * - eco_pins_15
     - make pin-slack LAYOUT=compact on the derivative and its trial ECO, same clone: rec_ready +99.2 to +92.0 ps, bank_pointer[2] D +126.3 to +94.9 ps at SS; hold at those pins above +55 ps at FF (eco_trial_15)
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco_trial_15_signoff1
     - make eco-signoff ECO=trial LAYOUT=compact JOBS=8 in the clone of 6716c2c, 35.5 min: SIGNOFF FAIL, 29 passed, record failed as runs/signoff.csv had no row for rsu-compact-eco-trial; frozen passed (eco_trial_15)
     - +63.1
     - 0
     - +12.5
     - 
     - 0
     - 
   * - eco_trial_15_signoff
     - the same with RECORD=1, 37.6 min: SIGNOFF PASS rsu-compact-eco-trial, 29 passed with frozen judged, 21 figures written to runs/signoff.csv; die 17,321 um2 unchanged (eco_trial_15)
     - +63.1
     - 0
     - +12.5
     - 
     - 0
     - 
   * - eco_bench_15_compact
     - make eco-bench LAYOUT=compact in the same clone: the trial's checkers and probes on the patched RTL passed 3 runs (8 s), the same RTL as the release's eco-bench (eco_trial_15)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci_15
     - .ci/run in a clean clone of 0217036 with an empty HOME on an otherwise idle machine: pass in 24.0 min; a second trial at c892ea9 beside a sign-off passed in 27.1 min
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci_16_base
     - each target of make ci timed in series in a clean clone of 8e61de7, empty HOME and build folder, idle machine: 20.1 min of wall time, 51.3 min of CPU; bench, mutants and coverage 6.1 min, the two early runs 4.4, the release layout with equivalence 4.6 (ci_16)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci_16_a
     - .ci/run in a clean clone of 1dfd798 (first lane order), idle machine: pass in 10.2 min; placed DEFs of both layouts and the routed release DEF equal ci_16_base's (ci_16)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci_16_b
     - .ci/run in a clean clone of e25b4a2, empty HOME and build folder, idle machine: pass in 10.8 min, lanes ending at 10.6 (simulation), 9.1 (release) and 10.7 min (compact) (ci_16)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci_16_c
     - the same at e25b4a2 beside signoff_16_record: pass in 11.0 min (ci_16)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci_16_fail
     - .ci/run in a scratch clone of e25b4a2 with a constraint naming no port: exit 2 after 8.7 min, synth and compact-placed failed with their logs named, 25 steps listed as not run (ci_16)
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff_16_record
     - make signoff RECORD=1 JOBS=8 in a fresh clone of e25b4a2, empty build folder, 127 min: SIGNOFF PASS rsu, rsu_1200 and rsu_compact (28 each), own checks and macro clock checks pass, release DEF and GDS match release_13.sha256 and the derivative's compact_14.sha256, record unchanged (signoff_16)
     - +61.2 (+137.2, +63.1 compact)
     - 0
     - +11.3 (+12.5 compact)
     - 0
     - 0
     - 11,317 (11,391 compact)
   * - handoff_16
     - make views top-trial (246 s) and make handoff (279 s) on that clone: both layouts' func and shift models read back, 2,932 and 2,940 arcs a corner, worst -4.43 ps (release) and -5.14 ps (derivative) at SS; top trial 751 of 751 pins on each abstract; eco-base-cases pass (signoff_16)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - ci_16_d
     - .ci/run in a clean clone of 2f9b006 (records only since e25b4a2), empty HOME and build folder, beside sign-off's release run of rsu_1200: pass in 10.4 min; placed DEFs of both layouts as in ci_16_base (ci_16)
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff_16_release
     - signoff run --release on the signoff_16_record clone: rsu_1200 (36 min) and rsu (41 min) SIGNOFF PASS, 29 passed each, record 23 of 23 (signoff_16)
     - +61.2 (+137.2)
     - 0
     - +11.3
     - 0
     - 0
     - 11,317
   * - bench_17_before
     - sign-off's bench (--only lock,design,bench) at 1.1 GHz with the testbench of 72978a0 on the RTL of b1b98e2: split_types 4 and 12 BENCH FAIL (bins left 412 and 1,442 cycles after the apply, 74 allowed), reset_core BENCH FAIL with 27 errors (repairs_17)
     - 
     - 
     - 
     - 
     - 
     - 
   * - bench_17_assert
     - the same with only the ring's snapshot_data_held assertion added: reset_core stopped by the assertion at offset 7 (repairs_17)
     - 
     - 
     - 
     - 
     - 
     - 
   * - bench_17_after
     - the same on the repaired RTL: every run BENCH PASS at both grades, 2.95 s and 2.86 s simulated; mutants 29 of 30 and 18 of 20, coverage 663 of 663 lines and 235 of 235 branches (repairs_17)
     - 
     - 
     - 
     - 
     - 
     - 
   * - layout_17_first
     - make layout and make layout LAYOUT=compact at 875c1df: 14,881 flops, release on 402 rows (signoff_17)
     - +59.7 (+50.4 compact, flow)
     - 0
     - +10.1 (+13.5 compact, flow)
     - 0
     - 0
     - 
   * - signoff_17_trial
     - full sign-off of rsu_1200 on that release layout: FAIL on goals (die 19,473 um2 over 19,290) and record; hold at FF +9.4 ps (signoff_17)
     - +69.4
     - 0
     - +9.4
     - 0
     - 0
     - 
   * - signoff_17_first
     - make signoff RECORD=1 JOBS=8 in a fresh clone of 07c6e17 (400 rows, hold margin 16 ps), 49 min: SIGNOFF PASS for all three, the derivative's own clock report FAIL at 106.3 ps of skew (signoff_17)
     - +63.4 (+139.4, +62.3 compact)
     - 0
     - +13.1 (+12.9 compact)
     - 0
     - 0
     - 11,515 (11,332 compact)
   * - signoff_17_record
     - make signoff RECORD=1 JOBS=8 in a fresh clone of 30b5c2d, empty build folder, 53.8 min: SIGNOFF PASS rsu, rsu_1200 and rsu_compact (28 each), own checks and macro clock checks pass, both layouts match release_17.sha256 and compact_17.sha256, runs/signoff.csv renewed (signoff_17)
     - +63.4 (+139.4, +76.2 compact)
     - 0
     - +13.1 (+13.2 compact)
     - 0
     - 0
     - 11,515 (11,358 compact)
   * - worst_paths_17, port_slack_17, power_plan_17
     - make worst-paths, port-slack and power-plan for both layouts on that clone: ports at SS +75.5 ps (rsu_1200), +151.5 ps (rsu), +85.6 ps (compact); SRAM pin hold +19.3 and +16.6 ps (estimate); block power 42.97, 39.73 and 38.02 mW (estimate) (signoff_17)
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff_17_release
     - signoff run --release on the signoff_17_record clone, one configuration at a time: rsu_1200, rsu and rsu_compact SIGNOFF PASS, 29 passed each, record 23 of 23, 14 to 15 min each (signoff_17)
     - 
     - 
     - 
     - 
     - 
     - 
   * - handoff_17
     - make views top-trial and make handoff on that clone: both layouts' func and shift models read back, 2,932 and 2,940 arcs a corner, worst -3.66 ps (release) and -5.46 ps (derivative) at SS; top trial 751 of 751 pins on each abstract; eco-base-cases pass (signoff_17)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci_17_a
     - .ci/run in a clean clone of 07c6e17, empty HOME and build folder, beside signoff_17_first: pass in 6.1 min, the trial ECO's three steps no longer in CI (signoff_17)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci_17_b
     - .ci/run in a clean clone of 0bbd33b, empty HOME and build folder, beside signoff_17_release: pass in 5.5 min (signoff_17)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci_17_c
     - .ci/run in a clean clone of 70ea1d6 (documents only since 30b5c2d), empty HOME and build folder, idle machine: pass in 5.1 min (signoff_17)
     - 
     - 
     - 
     - 
     - 
     - 
