Trial ECO on the release 1.1 layout
===================================

The trial change of ``eco/trial`` was put onto spare cells of the release 1.1
layout (commit fcccd16, the same layout as ``signoff_11``) with
``make eco ECO=trial`` and signed off with ``make eco-signoff``. It is never
released. After every core reset the record input opens one edge later
(``ready_armed``, a new register), and the drain's bank pointer resets to 4.

The first RTL patch gated only ``rec_ready``. The trial's bench failed the
reset_core and reset_both runs with it, since the input unit still took a
beat in the cycle that the port refused. The patch now gates the input
unit's valid with the same signal, and every run passes.

Patch
-----

.. list-table::
   :header-rows: 1

   * - Spare
     - Cluster, place (um)
     - Function
   * - spare_c17_dff_0 (SDFHx1)
     - 17, 32.454 56.160
     - ``ready_armed``, on its core_clk leaf and scan chain as in the base
   * - spare_c17_nor2_0 (NOR2x1)
     - 17, 33.210 56.700
     - D of ``ready_armed``: core_reset_sync_n and output_enable, from the
       synchroniser's QN and the inverted output enable
   * - spare_c17_or2_0 (OR2x2)
     - 17, 32.454 56.970
     - inverted input-open signal into rec_ready's NOR4, which also gates the
       input unit's accept
   * - spare_c21_or2_0 (OR2x2)
     - 21, 114.804 56.970
     - D of ``bank_pointer[2]``: the old D or the drain's reset (reset value 1)

Four spares in two clusters, one of them a flop. The changed reset value is
made as D or reset, so no net of the old logic had to be opened. The patch
check listed 10 nets with new pins, the two tie nets included.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff_11)
     - Trial ECO (eco_trial)
   * - Setup, func, SS
     - +69.6 ps (bank 6 age check)
     - +63.3 ps (output_enable to rec_ready, through the spare OR2)
   * - Hold, FF
     - +9.3 ps
     - +9.3 ps
   * - Setup at rec_ready, func, SS
     - +70.3 ps
     - +63.3 ps
   * - Power, TT (estimate)
     - 93.5 mW
     - 93.5 mW
   * - Cells added, removed, resized, moved (sign-off, frozen)
     - 
     - 0, 0, 0, 0
   * - Nets rerouted (sign-off, frozen)
     - 
     - 10
   * - Wire added
     - 
     - +99.5 um
   * - Layers with changed shapes (nets)
     - 
     - M1 10, V1 10, M2 10, V2 10, M3 10, V3 6, M4 6, V4 4, M5 4, V5 4,
       M6 4, V6 2, M7 2

The layout stage took 33 s with synthesis, and detailed routing ended with
no violation. Nothing changed on V7 to M9, and no cell moved. The rec_ready
output path now runs through the spare OR2 and lost 7 ps against the
release, which made it the worst setup path at +63.3 ps.

Sign-off
--------

The first run (``eco_trial1``) passed 29 checks and failed one: ``record``,
because runs/signoff.csv had no row for the configuration ``rsu-eco-trial``.
Every other check ran on the changed RTL, the resynthesized netlist (48,325
cells) and the ECO layout: frozen (11 items, with placement, base layers,
clock tree, pins, pin order, outline, ports and the supply layers V7 to M9),
equivalence and the RTL check against the changed RTL, the trial's bench
(``rsu_trial_tb``, the release bench with the port-level checker, 12 runs),
gate-level simulation of the ECO netlist, coverage, mutants, DRC, LVS,
routing, power, drop and every timing check. The run was repeated with
``--record`` (run ``eco_trial``, 16.2 minutes), which wrote the ECO's rows
of runs/signoff.csv:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsu-eco-trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The bank pointer's reset value cannot be seen at the ports alone, since which
banks offered at the first claim is internal. At the ports it shows only in
the order of packets from different bins, which the specification leaves
free, and sign-off's bench, which must read ports only, does not check it.
It is checked by the probes of ``eco/trial/probe`` in the simulator (``make
eco-bench``: 43 resets and 33 first claims with a choice in the reset_both
run). The equivalence and RTL checks prove the netlist's register against
the changed RTL. The port-level checker fails every run on the release RTL,
and the probes fail on a patched RTL with the old reset value
(``make eco-bench-cases``).
