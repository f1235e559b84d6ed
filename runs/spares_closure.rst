Spare cells: closing the layout again
=====================================

The spare stage puts 680 spares and 80 tie cells, fixed, into the floorplan
before placement (doc/plan.rst, Spare cells). Each layout below was judged by
``signoff run --only`` on slack (and, for the first, equivalence, RTL,
structure, placement, electrical and clocks), and by the clock report on
sign-off's parasitics. The release 1.0 figures are those of
``signoff_closing``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Skew with gate pins, SS (ps)
     - Skew without, SS (ps)
     - Gate pins
   * - release 1.0 (signoff_closing)
     - +92.4
     - +8.2
     - 76.6
     - 31.8
     - 653
   * - spares, all flops on core_clk (spares1)
     - +54.0
     - +8.7
     - 69.3
     - 39.2
     - 678
   * - spares, four flops on ring_clk (spares2)
     - +34.0
     - +7.8
     - 80.0
     - 41.1
     - 646
   * - SETUP_MARGIN 40 (v1)
     - +79.7
     - +8.8
     - 79.6
     - 40.8
     - 646
   * - SETUP_MARGIN 40, CLOCK_MAX_SKEW 25 (v2, taken)
     - +69.6
     - +9.3
     - 60.6
     - 33.5
     - 1,068

The first layout with spares stopped in placement: eight XOR2 spares
overlapped taps, because the planner took the last cell of one LEF file to be
as wide as the site that the next file declares. The planner now ends a cell
at its END line, and every cluster placed clear of the taps.

spares1 passed equivalence, the RTL check and the structure check with the
spares in place: the netlist checks flagged nothing on a spare (no entry was
needed under ``[[allow]]``), and the cell audit counted 680 spares, 1.19% of
the logic instances, with the SLVT share at 7.1%.

The worst setup paths were the ones of release 1.0, now shorter of slack: the
age check of bank 6 (``local_cycle`` to ``age_difference``, 25 levels) at
+54.0 ps, and in spares2 the 32-bit snapshot counters of the ring's core half
(``counter[5]``, a carry chain of 26 levels) at +34.0 ps. The fixed clusters
shift the placement of the logic around them, and the repair stopped at its
10 ps margin on the flow's own estimate, which lay 8 to 20 ps below
sign-off's. In v1 the repair aims at 40 ps and sign-off reads +79.7 ps, for
about 80 cells more.

The skew with gate pins is set by the clock gates' own CLK pins, which lie one
gate delay ahead of their flops, and by the spread of the leaf groups. The 80
spare flops are sinks spread over the whole core, and with the tree builder's
40 ps skew bound the spread reached the 80 ps limit once four of them moved to
``ring_clk``. A bound of 25 ps gives smaller leaf groups, so the gate copies at
the leaves rise from 646 to 1,068 and the skew falls to 60.6 ps (33.5 ps
without the gate pins). The SRAM pins then lie 13.9 ps ahead of the flops'
mean, inside the 36 ps allowed. Setup in v2 is 10 ps below v1 and 40 ps of
margin still stands.

v2 was taken (commit fcccd16). The clock-path transition limit of 70 ps held
in every layout, the worst being 65.9 ps at SS on an SRAM clock buffer in
spares1 and 65.1 ps in v2.
Nothing else of sign-off was run on these layouts. The whole sign-off of the
taken layout is ``signoff_11``.
