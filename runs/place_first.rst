First placement of the full design
==================================

The first synthesized netlist (48,064 cells and the eight SRAMs) was taken
through the floorplan, power grid, scan swap, first placement, scan stitching
and timing-driven placement with ``make place``, at the SS corner with ideal
clocks and wires estimated from placement.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 162.486 x 109.080 um (404 rows)
   * - Die
     - 167.886 x 114.480 um
   * - Utilisation at the floorplan
     - 52.01 %
   * - Macro columns (x)
     - 33.102, 63.504, 93.906, 124.308 um
   * - North row (banks 0 to 3)
     - y = 78.144 um, R0
   * - South row (banks 4 to 7)
     - y = 2.712 um, MX
   * - Rows between neighbouring macro halos
     - 18 um
   * - Channel between the macro rows
     - 41.8 um

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS at SS
     - +31.0 ps
   * - Setup TNS at SS
     - 0
   * - Utilisation after placement
     - 60.3 % (10,675 um2 with macros)
   * - Placement overflow
     - 0.099
   * - Scan flops, clock gates
     - 14,620, 338
   * - Chains
     - 0 to 6 on core_clk with 2,029 or 2,030 flops, chain 7 with 412
       ring_clk flops
   * - scan_en tree
     - 768 buffers, at most 38 loads a net

The worst path ran from ``rec_data[383]`` into the input register, then bank 1's
candidate search (``search_pointer`` to ``candidate_onehot``) at +38 ps. The
synthesized netlist had shown -154.5 ps on that search before repair, which
placement-based sizing and buffering recovered.

The early sign-off run on ``build/pnr/placed.def`` passed lock, placement (taps),
exceptions, constrained and sdc once the scan, clock, reset and shift-mode
ports had port entries in the sign-off configuration.

Not checked here: hold, the clock tree, routing and extracted parasitics.
