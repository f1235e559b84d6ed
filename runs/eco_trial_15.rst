Trial ECO on the compact derivative
===================================

The trial change of ``eco/trial`` (the record input opens one edge after the
other outputs after every core reset, through a new register
``ready_armed``, and the drain's bank pointer resets to 4) was ported to the
compact derivative's layout, the one of commit dd46b27 whose DEF and GDS are
recorded in runs/compact_14.sha256. The RTL patch and the trial's bench are
unchanged. The gate-level patch is new (``eco/trial/patch_compact.txt``),
since the derivative was synthesized at 909 ps and placed on its own. Of the
release patch's names only the flop outputs ``_014014_`` (open_q's QN) and
``_001651_`` (bank_pointer[2]'s QN) keep their function there. ``_029626_``,
``_029619_``, ``net1396``, ``_048831_`` and ``_062916_`` denote unrelated
logic, and ``net1391`` and ``scan_link_1_52251`` are gone. Each net was found
by tracing its cone in ``build/compact/pnr/final.v``.

The run is ``make eco ECO=trial LAYOUT=compact`` into
``build/compact/eco/trial`` (run eco_trial_15), first on the working tree of
the flow's changes and then, after ``make layout LAYOUT=compact``, in a fresh
clone of commit 6716c2c, which gave the same routed DEF (sha256
e23fac505a7720d0...). It is never released.

Netlist of the derivative
-------------------------

The three cones that the trial changes are built differently from the
release's:

.. list-table::
   :header-rows: 1

   * - Signal
     - Release layout
     - Derivative
   * - rec_ready and the accept
     - AND4x1 ``_048831_`` of close_q's QN, open_q (rebuffer1393 inverts its
       QN), the output enable and hold_q's QN
     - NOR4xp25 ``_048916_`` at (32.9, 54.3) of open_q's QN ``_014014_``,
       close_q (INV ``_048914_``), the inverse of the output enable
       (``net6114``) and hold_q (INV rebuffer2815). Its output passes the
       BUFx2 rebuffer1976 to the port buffer and to the AND2 ``_050289_``
       with rec_valid, so the input unit sees the change through the same
       gate
   * - Output enable
     - ``net1391`` (INVx6) on the westward wire, ``net1383`` its inverse
     - the flop sits on the east edge (156.2, 52.1). ``net6113`` (INVx1
       rebuffer6652 beside the flop) carries the enable 42 um west to the
       INVx2 rebuffer6653 at (114.9, 52.9), whose ``net6114`` carries the
       inverse 84 um on to the NOR4. No other copy runs west
   * - core_reset_sync_n
     - ``_029626_``, after an INVx4
     - ``_029497_``, after the INVx2 ``_062872_`` at (96.4, 53.2) behind the
       synchroniser's QN, into the D of twelve reset pipeline flops, the
       westmost bank_rst_n[0] at (46.8, 57.2)
   * - bank_pointer[2]'s D
     - OAI22 ``_062916_``
     - OAI221 ``_062871_`` at (115.0, 57.0): A1 ``_029495_`` (INVxp67 of a
       NAND2), A2 ``_025021_`` (NAND2), B1 the pointer's QN, B2 an OR2 with
       the drain reset's inverse, C an OR2
   * - drain_rst_n
     - ``net1396`` (BUFx2)
     - ``_016588_`` (INVx4 ``_049963_`` behind the flop's QN, 23 loads, one
       of them 9 um from cluster 21)

Patch
-----

We took the spares from the derivative's spare map (``make spare-map
LAYOUT=compact``, doc/images/rsu_compact_spares.svg and .png, with clusters
17 and 21 in orange). Cluster 17 lies 1.3 um from rec_ready's NOR4 and
cluster 21 6 um from the pointer's OAI221.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cluster, place (um)
     - Function
     - Distance to the logic it joins
   * - spare_c17_dff_0 (SDFHx1)
     - 17, 30.780 53.190
     - ``ready_armed``, on its core_clk leaf and scan chain as in the base;
       its QN ``scan_link_1_52092`` feeds the OR2
     - 3.2 um to the NOR4
   * - spare_c17_inv_0 (INVx2)
     - 17, 31.860 54.000
     - the output enable, from ``net6114`` where it ends at the NOR4
     - 1.4 um to NOR4/C, the end of ``net6114``
   * - spare_c17_and2_0 (AND2x2)
     - 17, 32.292 53.730
     - D of ``ready_armed``: ``_029497_`` (core_reset_sync_n) and the
       inverter's output
     - 18 um to bank_rst_n[0], the nearest pin of ``_029497_``; 2 um to
       the flop
   * - spare_c17_or2_0 (OR2x2)
     - 17, 30.780 54.000
     - NOR4 input A in place of open_q's QN: ``_014014_ | scan_link_1_52092``,
       the inverse of ``open_q & ready_armed``
     - 2.4 um to the NOR4, 3.1 um to open_q
   * - spare_c21_ao22_0 (AO22x1)
     - 21, 110.106 53.460
     - both A inputs of the OAI221: ``(A1 | A2) & drain_rst_n`` from
       ``_029495_``, ``_025021_`` and ``_016588_``, so that the OAI221 gives 1
       while the drain is in reset
     - 8.4 um to the OAI221, 9 um to the nearest pin of ``_016588_``

The derivative offers the output enable in the true polarity only on the
eastern half of its wire (``net6113``, driven by an INVx1). The release's
arrangement, an AND2 beside the synchroniser with a long wire west to the
flop, would have put an 80 um wire on an AND2x2 in cluster 21. We placed the
whole ``ready_armed`` cone in cluster 17 instead, with an inverter spare on
the end of ``net6114``. The only long new wire is the 20 um extension of
``_029497_``, a reset pipeline net with 577 ps of setup slack, and the NOR4's
own inputs gain no wire beyond the OR2.

The pointer follows the release: an AO22 on the OAI221's A inputs, which had
162.7 ps (A2) and 173.5 ps (A1) of setup slack. The C input had the least
(126.3 ps) and was left alone.

Results
-------

``make eco ECO=trial LAYOUT=compact`` took 3.7 minutes and passed at the
first try:

.. code-block:: text

   base_checksum: DEF build/compact/pnr/final.def is the released final.def (sha256 99bbdb4491c57d59...)
   eco_patch: 5 spares claimed in clusters 17 21, 13 nets change
   eco_rewire: 13 nets changed
   eco_placed_patch: 11 nets, 1 under another name, 0 inverters added
     net6114 is _014012_ on the placed netlist
     spare_c17_dff_0 is named ready_armed$_DFF_P_
   eco-equiv layout: exit 0 after 15 s, report 0 EQUIVALENT -, expected 0 EQUIVALENT -
   eco-equiv rtl: exit 0 after 67 s, report 0 EQUIVALENT -, expected 0 EQUIVALENT -
   metal_eco: 13 nets changed, 13 rerouted
   [INFO DRT-0199]   Number of violations = 0.
   wire length: base 345177.8 um, eco 345240.7 um, added +62.9 um

The 13 nets with new pins are the two tie nets, the five new nets and
``_014014_``, ``_016588_``, ``_025021_``, ``_029495_``, ``_029497_``,
``net6114`` and ``scan_link_1_52092``. The router rerouted exactly those.
Its first pass left one violation on M2, which the second cleared, and no
pin lacked access (no DRT-1231). The antenna check found nothing. Shapes
changed on M1 to M7 and V1 to V6 only (M1, V1, M2, V2 and M3 13 nets each,
V3 and M4 6, V4 4, M5 4, V5 3, M6 4, V6 3, M7 3), no special net changed and
no cell was added, removed, resized or moved.

Most of the added wire is on the nets that gained a distant pin:

.. list-table::
   :header-rows: 1

   * - Net
     - Base (um)
     - ECO (um)
   * - ``_029497_`` (core_reset_sync_n)
     - 74.6
     - 95.1
   * - ``_016588_`` (drain_rst_n)
     - 68.3
     - 77.4
   * - ``_029495_`` and ``_025021_`` (OAI221 A inputs)
     - 2.6
     - 19.6
   * - ``eco_pointer_gated`` (AO22 to OAI221)
     - 0
     - 8.1
   * - the other eight nets
     - 101.2
     - 109.4

A second run into a scratch folder (``ECO_DIR=build/compact/eco/trial_repeat``,
3.8 minutes) gave the same routed DEF (sha256 e23fac505a7720d0...) and GDS.

Timing
------

The first rows are the routing stage's own report on its extraction, with
propagated clocks, for the base (the finish stage) and the ECO. The figures
at single pins are the worst paths through those pins, from ``make pin-slack
LAYOUT=compact PIN_SLACK_PINS="..."`` on the base and the same with
``PIN_SLACK_DB=build/compact/eco/trial/final.odb`` on the ECO, each on its
own extraction with the flow's corners and constraints (run eco_pins_15, in
the clone of commit 6716c2c). The last rows are sign-off's: the derivative's run
signoff_14_record and ``signoff run signoff/rsu_compact_eco.toml -D eco=trial
-D base=build/compact/pnr/final --only slack,frozen,electrical -j 8`` on the
ECO (run eco_trial_15_only, folder build/compact/signoff/eco_trial_only_1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative layout
     - Trial ECO
   * - Setup, worst, SS (flow)
     - +50.6 ps
     - +50.6 ps
   * - Hold, worst, FF (flow)
     - +12.8 ps
     - +12.8 ps
   * - Setup at rec_ready, SS
     - +99.2 ps
     - +92.0 ps
   * - Hold at rec_ready, FF
     - +63.7 ps
     - +66.4 ps
   * - Setup through the NOR4's A input, SS
     - +176.7 ps
     - +146.8 ps
   * - Setup at bank_pointer[2]'s D, SS
     - +126.3 ps
     - +94.9 ps
   * - Hold at bank_pointer[2]'s D, FF
     - +55.9 ps
     - +55.6 ps
   * - Setup and hold at ready_armed's D
     - none
     - +579.6 ps, +72.9 ps
   * - Setup, worst, SS (sign-off)
     - +63.1 ps
     - +63.1 ps
   * - Hold, worst, FF (sign-off)
     - +12.5 ps
     - +12.5 ps

rec_ready loses 7.2 ps on its worst input, the inverse of the output enable,
whose 84 um wire was rerouted with the inverter spare on it. The pointer's D
loses 31.4 ps through the AO22 and its 8 um back to the OAI221, and its
worst input is now A, no longer C. Both keep far more than the 15 ps ECO
reserve of the closure plan (Ray sorting unit: clock tree, routing and
finish, section Release 1.2: closing at 833 ps, Plan). Hold at the changed
pins stays above 55 ps, and the worst hold at FF is the base's +12.5 ps,
above the goal of +9.3 ps.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 272 s
   PASS  electrical   13 of 13 items passed, 376 s
   PASS  slack        36 of 36 items passed, 381 s
   figures: period_ns=0.909 setup_slack_ns=0.063103 hold_slack_ns=0.012499
   SIGNOFF PARTIAL rsu-compact-eco-trial (not signed off): 3 passed; not run: ...

A second partial run, ``--only equiv`` (run eco_trial_15_equiv, folder
build/compact/signoff/eco_trial_only_2, 1.5 minutes), proved the routed
netlist equal to the ECO's synthesis netlist:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 82 s
           note: compared only with scan_en = 0

Frozen judged the ECO against the derivative's own DEF at 1.1 GHz: ports,
clock tree, placement, base layers, pins, pin order, outline and V7 to M9
unchanged (figures cells_added, cells_removed, cells_resized and cells_moved
0, nets_rerouted 13), so the die is the derivative's 161.19 x 107.46 um.

Whole sign-off
--------------

In a fresh clone of commit 6716c2c, after ``make layout LAYOUT=compact`` and
``make eco ECO=trial LAYOUT=compact``, the first whole run, ``make
eco-signoff ECO=trial LAYOUT=compact JOBS=8`` (run eco_trial_15_signoff1,
35.5 minutes), passed every check but one:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 266 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rsu-compact-eco-trial: run once with --record, and commit it
   figures: ... synth_cells=48341 die_area_um2=17321 power_mw=62.924 period_ns=0.909
     setup_slack_ns=0.063103 hold_slack_ns=0.012499 block_power_mw=38.924
   SIGNOFF FAIL rsu-compact-eco-trial (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The new configuration had no row in runs/signoff.csv to be compared with.
The run was repeated with ``RECORD=1`` on the same layout (run
eco_trial_15_signoff), which writes the row:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 419 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=48341 die_area_um2=17321 wire_length_um=3.4524e+05 power_mw=62.924 period_ns=0.909
     setup_slack_ns=0.063103 hold_slack_ns=0.012499 block_power_mw=38.924
   SIGNOFF PASS rsu-compact-eco-trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It took 37.6 minutes and exited 0. Its rows of runs/signoff.csv are
committed, so a later run without ``RECORD=1`` is compared with them. Hold at
FF is +12.5 ps, above the +9.3 ps goal, setup at SS +63.1 ps and the die
17,321 um2, all as on the derivative's own layout.

Checks and what was not run
---------------------------

- ``make eco-base-cases``: each record took its own layout (the release DEF
  in build/pnr, the derivative's recorded digest), the derivative's record
  refused the release DEF and the release's record refused the derivative's
  recorded DEF digest, both with ``REFUSED DEF``. ``make eco-cases`` passed.
- ``make eco ECO=trial`` on the release layout rebuilt its results after the
  base check's script changed and gave the same routed DEF (sha256
  4822fcce...) and GDS as before.
- No layout stage ran. A dry run of make lists every stage, since each
  stage's settings file is rebuilt on every call and only rewritten on a
  change, so the settings were compared with their files and the dry run
  repeated with the settings files taken as old: only the ECO's own steps
  remained. The base DEF and GDS of both layouts still match their records.
- The whole sign-off ran afterwards (section Whole sign-off), with its
  gate-level simulation of the ECO's routed netlist under the trial's bench.
  ``make eco-bench LAYOUT=compact`` ran the trial's checkers and probes on
  the patched RTL, which is the release's, and passed its 3 runs (run
  eco_bench_15_compact). ``make eco-bench-cases`` was not run for the
  derivative, since its inputs are the same RTL and cases as the release's,
  which CI runs.

On the way
----------

- The first PNG of the spare map failed, since ImageMagick found no default
  font on this machine (``unable to read font``). The ``spare-map`` rule now
  names the DejaVu font for it.
