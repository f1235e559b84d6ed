Compact derivative feasibility
==============================

Placement and global route of the derivative's own netlist on the 378-row
outline, before any closure work (run compact_feasibility). Commit 5f88dfa,
``make place congestion congestion-map LAYOUT=compact`` from an empty
``build/compact``, four threads. Synthesis at 909 ps took 49 s, placement
about a minute, the global route 2 s. The release figures are from the same
build folder's release placement at 833 ps, whose final DEF and GDS matched
``runs/release_13.sha256`` in that build.

Floorplan
---------

.. code-block:: text

   cells 48411, cell area 7010.1 um2, macros 8, macro area 2247.2 um2
   core 155.790 x 102.060 um (378 rows), die 161.190 x 107.460 um, 1.5000:1
   utilisation 58.22 %
   channel between macro rows 34.82 um
   bank 0: 29.646 71.136 R0 ... bank 3: 121.662 71.136 R0
   spare flops on ring_clk: 4, in the clusters centred in the ring unit's area (132.022 69.136 158.490 104.760 um)

Synthesis at 909 ps gives 48,419 cells and 9,212 um2 with macros, against
48,819 and 9,238 um2 at 833 ps: the slower clock hardly shrinks the netlist.

Density by band
---------------

``scripts/band_density.py`` on the placed DEFs, taps and fill left out.

.. list-table::
   :header-rows: 1

   * - Band
     - Release rows (um2)
     - Release placed
     - Derivative rows (um2)
     - Derivative placed
   * - West
     - 3,161
     - 60.4%
     - 2,546
     - 69.3%
   * - East
     - 3,354
     - 59.4%
     - 2,701
     - 68.1%
   * - Channel
     - 3,839
     - 59.3%
     - 3,217
     - 68.0%
   * - Gaps between macros
     - 3,913
     - 58.7%
     - 3,913
     - 67.4%
   * - All free rows
     - 14,266
     - 8,476 um2, 59.4%
     - 12,378
     - 8,430 um2, 68.1%

The placer spreads the cells evenly at every band, so the gaps between macros
take the bank logic that the narrower bands shed (bank cells in the gaps
1,162 to 1,421 um2). The derivative's placed cell area is 0.5% below the
release's, as the netlist foretold.

Global route
------------

.. code-block:: text

   derivative  [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.
               [INFO GRT-9011] Tightest area (120.8, 46.7) (123.1, 49.0) um: 97% of what detailed routing can fill; 0.0% of the die is above 100%.
               M4 39.34%  M6 30.55%  Total 29.27%   wirelength 435,472 um
   release     [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
               [INFO GRT-9011] Tightest area (55.9, 47.9) (58.1, 50.2) um: 93% of what detailed routing can fill; 0.0% of the die is above 100%.
               M4 37.34%  M6 28.12%  Total 27.66%

Both tightest areas lie in the channel. The derivative's is at the west end
of bank 3's column, where the broadcast turns north and south into the
east-most banks.

The congestion map (``doc/images/rsu_compact_congestion.png``, written by
``make congestion-map LAYOUT=compact`` from the route's guides) counts the
wires across each gcell edge against the adjusted tracks of its layer:

.. code-block:: text

   peak gcell, channel: 99% of its adjusted tracks on the fullest layer at (97.8, 44.2) um
   peak gcell, macros: 96% of its adjusted tracks on the fullest layer at (60.7, 17.4) um
   channel 27.6 to 132.3 um by 38.3 to 69.1 um: horizontal wires per gcell row 9.1 on average,
     13.7 at x = 124.3 um, against 25.2 adjusted horizontal tracks a gcell row

The release's channel peaks at 12.6 wires a gcell row (x = 57.0 um) against
25.4. The channel's cut is at 54% of its adjusted horizontal tracks at the
worst column, and the hot gcells are single edges. The router moved part of
the broadcast onto M6 over the south macro row (the red bands over banks 5
and 6 in the map), which is the layer plan's intent, without any steering.

Setup at SS
-----------

Placement's own estimate: worst slack +3.3 ps at 909 ps (release +3.6 ps at
833 ps), no failing endpoint. Design area 10,774 um2 (release 10,799 um2).

Verdict
-------

Every bar of the plan's feasibility run is met: no gcell edge short of tracks,
the channel's tightest area at 97%, setup met at placement. The floorplan is
kept, and closure starts on it without a second floorplan. The run did not
check hold, power or IR drop, which come with closure.
