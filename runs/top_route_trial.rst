Top-level route to the abstract
===============================

The ray sorting unit goes to chip integration as an abstract of 170.1 x
113.4 um with 751 signal pins and two M9 supply pins. We routed a small top
to it to see whether the router reaches every signal pin from outside the
block. The run used the current hand-off views, copied into the build folder.

Set-up
------

The abstract is placed as a fixed R0 macro in a die with a 17.28 um margin on
every side, which makes the die 204.66 x 147.96 um. The tracks of M2 to M7
(pitches of 36, 48 and 64 nm and the 270 nm rows of M2) repeat every 8.64 um,
so the margin is the multiple of 8.64 um nearest to 20 um, and the block pins
stay on the top's tracks. Each signal pin gets a top pin of the same layer and
width on the die edge it faces, on the same track, and one net to it. The
supply pins are left open.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Pins
   * - West
     - M4, M6
     - 514 (257 on each)
   * - East
     - M4, M6
     - 147 (74 and 73)
   * - South
     - M5, M7
     - 46 (25 and 21)
   * - North
     - M5, M7
     - 44 (23 and 21)

Global and detailed routing use M2 to M7 with the settings of the block
(``GRT_ADJUSTMENT`` 0.3, ``ROUTE_ITERATIONS`` 64) on eight threads. Neither
stage draws random numbers, and two runs wrote the same routed DEF. A pin
counts as reached when the routed wires and vias of its net join the top pin
to the block pin, and nothing of the net lies inside the block outline except
on the pin's own layer within the pin. The trial takes 2.5 s.

.. code-block:: text

   make top-trial TOP_ABSTRACT=build/views_ref/rsu.lef

Result
------

Global routing found no overflow and used 1.4% of the resources. Detailed
routing ended with 2,526 violations, and the check refused 8 of the 751 pins.

.. code-block:: text

   Total          1609205         22486            1.40%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 2526.
   block pins reached 743 of 751, router violations 2526
   MISS rec_data[384]: route enters the block on M2 M3 V2 V3

.. list-table::
   :header-rows: 1

   * - Violation
     - Layers
     - Count
     - Place
   * - Metal spacing, pin to its own lane wall
     - M4, M5, M6, M7
     - 662, 96, 660, 84
     - inside the outline, two at every pin
   * - End-of-line keep-out and spacing
     - M4
     - 504, 252
     - just outside the west edge
   * - Metal spacing to the block's M2 obstruction
     - M2
     - 252
     - just outside the west edge
   * - Short to the M2 and M3 obstruction
     - M2, M3
     - 16 (8 nets)
     - at the west and east edges

Cause
-----

The pin lanes of the abstract clear each pin by the minimum spacing
(0.024 um on M4 and M5, 0.032 um on M6 and M7). The router takes an
obstruction at its drawn width, and the spacing table asks 0.072 um next to
metal wider than 0.024 um (M4, M5) or 0.032 um (M6, M7). Every pin therefore
has two spacing markers against the walls of its own lane, 1,502 in all. They
lie between fixed shapes, so the top route can't remove them, and detailed
routing ended after four of its 64 iterations.

Every M4 net also leaves M4 near the lane. The 257 west nets jog down to M2
for about 70 nm just outside the edge, and the 74 east nets cross the whole
margin on M2. The west jogs give the M4 end-of-line markers and the M2 spacing
markers. On 8 nets the vias land inside the outline, on the M2 and M3
obstruction. With either change below, every net is a single straight wire on
the pin layer.

We tried two changes to a copy of the abstract in the build folder. One adds
``DESIGNRULEWIDTH`` at the minimum width to the obstruction on M2 to
M7. The other cuts the lanes again with 0.072 um clearance, rerunning the
pin-access step with that spacing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Hand-off abstract
     - DESIGNRULEWIDTH on obstructions
     - Lanes with 0.072 um clearance
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Router violations
     - 2,526
     - 0
     - 0
   * - Pins reached
     - 743 of 751
     - 751 of 751
     - 751 of 751
   * - Wire length
     - 12,985 um
     - 12,979 um
     - 12,979 um
   * - Vias
     - 1,324
     - 0
     - 0

Either change closes the top route. Within 0.4 um of the edge the block has
no metal on the pin layers but its pins, whose wires leave them inwards, so
the wider lanes claim no space that the block uses, while a minimum-width
rule on the whole blockage would also cover the block's wide metal.
``scripts/open_pin_access.py`` therefore cuts every lane with the layer's
wide-metal spacing (0.072 um on M4 to M7, the largest value of the layer's
spacing rules), and the views check holds the lanes to the same spacing. The
lanes of neighbouring pins on one layer then merge into one opening, 0.4 um
deep, along each pin row.

Fix and rerun
-------------

The views were built again from the closing layout with the new lanes
(``make views``, which passed), and the trial ran on them:

.. code-block:: text

   make top-trial
   Total          1597351         22486            1.41%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   block pins reached 751 of 751, router violations 0

``make handoff`` now ends with this trial, and it fails on any router
violation or unreached pin.

Check of the check
------------------

``make views-cases`` runs the trial on the abstract in
``tests/cases/views/covered_pin.lef``,
whose three pins lie under obstructions. The router reached all three through
free layers inside the outline with 3 off-grid markers, and the check refused
every pin.

.. code-block:: text

   make top-trial TOP_ABSTRACT=tests/cases/views/covered_pin.lef TOP_DIR=build/cases/top_trial
   block pins reached 0 of 3, router violations 3
   MISS clk: route enters the block on M6 M7 V5 V6
   MISS din: route enters the block on M2 M3 V2 V3

An open net was tried on a copy of a clean routed DEF in the build folder, one
M6 wire shortened by 96 nm. The check reported that net alone, as "route does
not join the top pin to the block pin".

Not shown
---------

- There is no top supply mesh, the block's M9 supply pins are not connected,
  and M8 and M9 are not used.
- No timing is run. No Liberty, constraints or parasitics are read.
- The nets are straight. Each top pin faces its block pin on the same track,
  so there are no turns, crossings or other blocks, and routing uses 1.4% of
  the resources. A real top brings its pins from elsewhere and loads the
  tracks near the block edges.
- The block is tried in R0 only.
- Only the rules known to the router are checked. Antennas and a sign-off DRC of a
  merged top GDS were not run, and the block is seen only through the
  abstract.
