Ray sorting unit: integration notes
===================================

The ray sorting unit (``rsu``) is a flat ASAP7 hard block with eight
fakeregfile_128x64 SRAM macros. It runs ``core_clk`` at 833 ps (1.2 GHz) or,
in the lower speed bin, 909 ps (1.1 GHz), and its configuration ring on
``ring_clk`` at 5 ns. The chip carries 128 copies,
one per ray-tracing core, each placed between the ray generation and shader
dispatch front end to the west and the traversal dispatcher to the east.
``core_clk`` of every copy comes from the same spine point as the port
registers of its two neighbours.

The SRAM has a typical Liberty view only, so every figure that rests on it
(power, IR drop and the paths to and from the macros) is an estimate and is
marked so below. Each figure names the run that gave it. ``signoff_11`` is
the whole sign-off of the release 1.1 layout (commit fcccd16), together with
the block's own clock, scan and scan-enable reports on the same layout. It
ended in SIGNOFF PASS, with 28 checks passed and the rest not applicable.
``signoff_11 (views)`` is the hand-off view build on that layout, read back
against it. Release 1.1 adds spare cells and a new clock tree to the layout
and keeps the RTL, outline, pins and port delays of release 1.0.

Speed grades
------------

From release 1.2 each release is one layout for two speed bins. The layout
is closed at the 1.2 GHz grade and signed off at both; every copy on the die
is the same layout, binned by speed. The figures in the sections after this
one are those of the release 1.1 layout (``signoff_11``) unless they name
another run; this section gives the release 1.7 layout's, from
``signoff_17_record`` (``make signoff RECORD=1`` from an empty build folder,
commit 30b5c2d) and the port and clock reports on its parasitics
(``port_slack_17``). Release 1.7 keeps the pins, pin order, outline and supply
of 1.2, and its SRAM ports are clocked only when the bank reads or writes
them, so the block's power on the workload is 43.0 mW at 1.2 GHz and 39.7 mW
at 1.1 GHz (estimates, without the SRAMs' drop adder).

.. list-table::
   :header-rows: 1

   * - Grade
     - core_clk period
     - Sign-off configuration
     - Standalone constraints
   * - 1.2 GHz
     - 833 ps
     - ``signoff/rsu_1200.toml``
     - ``rsu_1200_func.sdc``, ``rsu_1200_shift.sdc``
   * - 1.1 GHz
     - 909 ps
     - ``signoff/rsu.toml``
     - ``rsu_func.sdc``, ``rsu_shift.sdc``

The grades differ only in the core period and in what follows it: the bound of
one functional period on ``core_rst_n`` and on the core and ring handshake
paths (833 or 909 ps). ``ring_clk`` (5 ns), the shift mode (10 ns), the
uncertainties, derates, loads, drivers and the port budgets are the same at
both grades; the budgets stay in picoseconds (365 ps in, 455 ps out, 2.25 ns on
the ring), since the neighbours' port paths do not shrink. Port delays count
from the mean clock arrival, so at 833 ps an output has 833 - 455 - 25 =
353 ps from that mean, which holds the launching register's own offset from
it. The Liberty models are written with the 1.2 GHz grade's constraints; their
arcs do not depend on the period. The 1.1 GHz grade shares the shift models
too, because no shift arc depends on the core period (see Models and
abstract).

Port slack in func mode on the 1.7 layout, in ps (``make port-slack`` on the
parasitics of ``signoff_17_record``). Hold does not depend on the grade.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS, 1.2 GHz
     - Setup at SS, 1.1 GHz
     - Hold at FF
   * - rec_data, rec_valid
     - 78.9
     - 154.9
     - 20.3
   * - rec_ready
     - 109.3
     - 185.3
     - 54.1
   * - pkt_ready
     - 75.5
     - 151.5
     - 29.9
   * - pkt_data, pkt_header, pkt_last, pkt_valid
     - 81.0
     - 157.0
     - 40.4
   * - ring_in_*
     - 2,424.9
     - 2,424.9
     - 14.9
   * - ring_out_*
     - 2,318.1
     - 2,318.1
     - 74.9
   * - core_rst_n, ring_rst_n (bound)
     - 507.3, 4,772.4
     - 583.3, 4,772.4
     -

``core_clk`` on the 1.7 layout (``signoff_17_record``, own clock report, late
rising arrival): insertion 206.8 to 265.6 ps at SS, 155.3 to 195.3 ps at TT
and 125.9 to 156.8 ps at FF; skew 58.8, 40.1 and 30.9 ps over flops, clock
gates (the SRAM port gates included) and SRAM pins, 32.7, 21.0 and 15.3 ps
without the gates' own pins. The SRAM pins are clocked 13.5 ps after the
flops' mean at SS. The worst clock-path transition is 53.7 ps at SS, 44.3 ps
at TT and 42.2 ps at FF, under the 70 ps limit. Block slack: setup +63.4 ps
at SS at 1.2 GHz; hold +38.8 ps at SS, +23.7 ps at TT and +13.1 ps at FF.

Outline and orientation
-----------------------

The die is 170.100 x 113.400 um (1.5:1, 19,289 um2), and the whole of it is
the area the chip reserves. The origin is the south-west corner of the die,
and the abstract is ``CLASS BLOCK`` with ``FOREIGN rsu 0 0``. The core is inset
2.7 um on every side (2.700 2.700 167.400 110.700). Nothing of the block lies
outside the die, and it needs no halo of its own.

Every copy must be placed in R0 (N). MY would put the record pins on the east
edge, facing the dispatcher, and would shift the M9 straps by 2.7 um against
the 10.8 um grid, since the width is not a multiple of the pitch. MX keeps the
record and packet edges, but moves ``core_clk``, the ring ports and the scan
ports to the opposite edges. Only R0 has been built and checked, and the
abstract carries no ``SYMMETRY`` statement.

The signal pins are centred on the block's tracks, which start 12 nm from the
origin at a 48 nm pitch on M4 and M5 and 16 nm from it at a 64 nm pitch on M6
and M7. An origin on a multiple of 0.192 um in x and y keeps them on the top's
tracks, provided that the top defines its tracks with the same offsets. The
top's track definition has not been checked.

Pins
----

The 751 signal pins sit on the die edge, 514 on the west, 147 on the east,
44 on the north and 46 on the south. Each is 0.4 um deep, 0.024 um wide on M4
and M5 and 0.032 um wide on M6 and M7. Pins of a group alternate between the
two layers of their edge. Bit indices increase southwards on the west and east
edges and eastwards on the north and south edges. The order comes from the
pin order file ``flow/pin_order.cfg``. Coordinates are pin centres, from the
routed DEF of ``signoff_11``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Dir
     - Edge
     - Layers
     - Centres along the edge (um)
   * - Record lane 0
     - rec_data[0:127]
     - in
     - west
     - M4, M6
     - y 109.644 to 84.752
   * - Record lane 1
     - rec_data[128:255]
     - in
     - west
     - M4, M6
     - y 83.724 to 57.808
   * - Record handshake
     - rec_valid, rec_ready
     - in, out
     - west
     - M4, M6
     - y 57.228, 56.144
   * - Record lane 2
     - rec_data[256:383]
     - in
     - west
     - M4, M6
     - y 55.596 to 29.712
   * - Record lane 3
     - rec_data[384:511]
     - in
     - west
     - M4, M6
     - y 28.620 to 3.792
   * - Packet handshake
     - pkt_valid, pkt_ready, pkt_last
     - out, in, out
     - east
     - M4, M6
     - y 109.644, 107.984, 106.380
   * - Packet header
     - pkt_header[0:15]
     - out
     - east
     - M4, M6
     - y 105.324 to 93.392
   * - Packet data
     - pkt_data[0:127]
     - out
     - east
     - M4, M6
     - y 91.260 to 3.792
   * - Core clock and reset
     - core_clk, core_rst_n
     - in
     - south
     - M5
     - x 85.068, 90.012
   * - Test controls
     - scan_en, test_mode
     - in
     - south
     - M5, M7
     - x 75.180, 80.080
   * - Ring clock and reset
     - ring_clk, ring_rst_n
     - in
     - north
     - M5, M7
     - x 139.404, 144.336
   * - Ring input
     - ring_in_valid, ring_in_sof, ring_in_data[0:31]
     - in
     - north
     - M5, M7
     - x 145.980 to 164.112
   * - Ring output
     - ring_out_valid, ring_out_sof, ring_out_data[0:31]
     - out
     - south
     - M5, M7
     - x 139.404 to 164.112
   * - Scan inputs
     - scan_in[0:6], scan_in[7]
     - in
     - north
     - M5, M7
     - x 9.276 to 127.884, 134.460
   * - Scan outputs
     - scan_out[0:6], scan_out[7]
     - out
     - south
     - M5, M7
     - x 9.276 to 127.884, 134.460

Supply
------

VDD and VSS are pins on M9 only. They are vertical straps 1.6 um wide at a
pitch of 10.8 um for each net, with 5.4 um between a VDD and a VSS strap.
Every strap runs the full height of the die, so both supply pins reach the
north and south edges.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Width (um)
     - Strap centres x (um)
     - Extent y (um)
     - Straps
   * - VDD
     - M9
     - 1.6
     - 10.8 to 162.0, every 10.8
     - 0 to 113.4
     - 15
   * - VSS
     - M9
     - 1.6
     - 5.4 to 167.4, every 10.8
     - 0 to 113.4
     - 16

Under them the block has horizontal M8 straps of the same width and pitch (VDD
at y = 10.8 to 108.0, VSS at y = 5.4 to 102.6), vertical M7 straps 0.544 um
wide, M1 and M2 rails, and M5 straps over each macro. The M7 straps alternate
between the nets every 2.7 um, which gives each net a strap every 5.4 um, half
the mesh pitch (VSS at x = 5.4 to 167.4, VDD at x = 8.1 to 164.7). Where they
cross a macro column they are cut to the channel between the two macro rows
(y = 38.4 to 75.0). There is no ring, because the mesh is fed from the M9
straps.

The abstract obstructs M9 everywhere except the straps, with 0.04 um of
clearance on each side, so every strap is open over its whole length up to
the north and south edges. The top's M9 straps meet them at the edge and
must therefore run at the block's pitch and phase (VSS at x0 + 5.4 + 10.8k and
VDD at x0 + 10.8k for a block at x0). No top-level supply route has been
tried.

IR drop
~~~~~~~

The static drop was computed with ideal supplies on the M9 pin shapes (45 for
VDD, 48 for VSS), with the TT power of the workload bench run and each SRAM
taken at 3 mW. The limit is 2% of 0.7 V, 14 mV, per rail, for block and top
together. Figures are from ``signoff_11`` and are estimates.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop in the block
     - Worst point
     - Left for the top
   * - VDD
     - 11.40 mV (1.63%)
     - bank 0 SRAM supply pin at (38.146, 94.032)
     - 2.60 mV (0.37%)
   * - VSS
     - 9.91 mV (1.42%)
     - bank 7 SRAM supply pin at (130.162, 19.752)
     - 4.09 mV (0.58%)

Both worst points are on the SRAMs' own supply pins. Away from the macros the
standard-cell rows drop at most 4.4 mV on VDD and 5.4 mV on VSS.

The power behind it is 93.5 mW at TT on the workload run in func mode, of which
72.5 mW is in the eight macros, 8.1 mW in the clock network and 1.1 mW is
leakage (``signoff_11``, estimate).

Clocks
------

``core_clk`` enters at the south edge at x = 85.068 um, the centre of the
edge. Its tree is built at SS over 14,333 flops, 1,068 clock gate pins and
the 16 SRAM clock pins. The trunk and leaf buffers are LVT (BUFx8 to BUFx24),
while most of the short nets into the clock gates are driven by BUFx2 (564
SLVT and 302 LVT in the final layout). Every SRAM has a BUFx12 at its clock
pins, tapped so that the macros sit slightly ahead of the flops. ``ring_clk`` enters
at the north edge at x = 139.404 um and clocks the ring unit (412 scan flops
and its synchronisers) and four spare flops.

Insertion and skew of ``core_clk`` are from the late rising arrival, in ps
(``signoff_11``, clock report). The shift mode gives the same figures.
The limits at SS are 350 ps of insertion and 80 ps of skew over flops, clock
gates and SRAM pins.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion min
     - Insertion max
     - Skew, all sinks
     - Skew, flops and SRAM pins
     - SRAM ahead of flops
   * - SS
     - 218.1
     - 278.7
     - 60.6
     - 33.5
     - 13.9
   * - TT
     - 162.3
     - 207.8
     - 45.6
     - 25.3
     - 11.5
   * - FF
     - 130.9
     - 168.1
     - 37.2
     - 22.4
     - 10.6

The mean arrival at the registers, from ``signoff_11``, is 246.8, 184.3 and
149.2 ps for ``core_clk`` and 129.0, 94.2 and 75.2 ps for ``ring_clk`` at SS,
TT and FF. The port registers are close to that mean. At SS the 691 core port
registers are within 18.5 ps of it and the 69 ring port registers within
9.5 ps. The worst clock slew at a register clock pin is 33.7 ps at TT. The
constraints limit the transition on clock paths to 70 ps, and the worst is
65.1 ps at SS, 45.1 ps at TT and 39.1 ps at FF (clock report).

Port budgets
------------

The standalone constraints (``rsu_func.sdc``, ``rsu_shift.sdc``) hold fixed
values and read no other file. Every port delay counts from the clock arrival
at one reference register clock pin (``-reference_pin``), the register nearest
the mean arrival of its clock at every corner. Both clocks have 8 ps of hold
uncertainty, and 25 ps (``core_clk``) or 150 ps (``ring_clk``) of setup
uncertainty. Ports are loaded with 4 fF and driven by BUFx2_ASAP7_75t_R. Cells
and wires are derated by 5%, the SRAM by 10%. The driver is set on the clock
ports too, so a block-level run with these files adds its delay to the clock
latency. The reference latencies below leave it out.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay max, min (ps)
     - Output delay max, min (ps)
   * - Record input (rec_valid, rec_data, rec_ready)
     - core_clk
     - 365, 0
     - 455, 0
   * - Packet output (pkt_ready, pkt_valid, pkt_data, pkt_header, pkt_last)
     - core_clk
     - 365, 0
     - 455, 0
   * - Ring (ring_in_*, ring_out_*)
     - ring_clk
     - 2,250, 0
     - 2,250, 0
   * - Scan chains 0 to 6 (scan_in, scan_out)
     - core_clk
     - 365, 0
     - 455, 0
   * - Scan chain 7 (scan_in[7], scan_out[7])
     - ring_clk
     - 2,250, 0
     - 2,250, 0
   * - scan_en, shift mode only
     - both
     - 365, 0 against each
     - 
   * - core_rst_n
     - core_clk
     - 0, bounded by 909 ps, no hold
     - 
   * - ring_rst_n
     - ring_clk
     - 0, bounded by 5,000 ps, no hold
     - 

``test_mode`` is held by case analysis (0 in func, 1 in shift), and so is
``scan_en`` in func (0). In shift both clocks run at 10 ns and the paths from
``scan_en`` against one clock to the other clock's pins are bounded at 5 ns,
half the shift period, with no hold check.

The delays are the requirement's budgets (365 ps in, 455 ps out, 2.25 ns on
the ring), counted from the block's own registers rather than from its clock
pin. At the top, the budget of a port against the block's clock pin is the
delay plus the latency of the reference pin below, taken from an ideal edge at
that pin (``signoff_11 (views)``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin
     - SS early, late (ps)
     - TT early, late (ps)
     - FF early, late (ps)
   * - core_clk
     - ``g_bank[3].u_bank.g_lane[1].u_fifo.g_slot[2].data[15]$_DFF_P_/CLK``
     - 209.99, 244.72
     - 159.04, 184.68
     - 130.44, 151.14
   * - ring_clk
     - ``u_ring.counter_copy[1][3]$_DFF_P_/CLK``
     - 88.85, 104.25
     - 68.50, 80.00
     - 57.35, 66.73

The latencies are the same in both modes. At SS, for example, a record input
must arrive at most 365 + 244.7 = 609.7 ps after the edge at the ``core_clk``
pin, and must not change earlier than 210.0 ps after it (130.4 ps at FF).

These budgets hold as written when the neighbours' port registers are clocked
at the block's mean register arrival. The 350 ps insertion cap bounds what
the top has to match, and the block reaches at most 278.7 ps at SS. If the
neighbours' port registers are clocked d ps earlier than the block's
registers, the record inputs gain d ps of setup and lose d ps of hold, and the
packet outputs lose d ps of setup. The timing models show the same thing from
the pin (``signoff_11 (views)``, 4 fF load). At SS the record inputs need
up to 169.5 ps of setup at the pin, and ``pkt_data`` is valid up to 530.6 ps
after the pin edge. That output time is 145.2 ps inside the 675.8 ps
(909 - 25 - 455 + 246.8) that the 455 ps budget allows, in line with the
output slack below. At FF the record inputs need up to 105.1 ps of hold at the
pin, so a neighbour clocked straight from the spine without matching
insertion will need hold buffers at the top.

Port slack in func mode (``signoff_11``, in ps):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at FF
   * - rec_data, rec_valid
     - 93.6
     - 18.5
   * - rec_ready
     - 97.9
     - 87.5
   * - pkt_ready
     - 86.7
     - 20.2
   * - pkt_data, pkt_header, pkt_last, pkt_valid
     - 143.5
     - 65.0
   * - ring_in_*
     - 2,447.9
     - 10.1
   * - ring_out_*
     - 2,307.8
     - 77.3
   * - scan_in
     - 283.4
     - 12.9
   * - scan_out
     - 171.9
     - 59.5
   * - core_rst_n, ring_rst_n (bound)
     - 567.9, 4,765.1
     - 

Slack over the whole block, in ps (``signoff_11``). The SRAM rows are
estimates.

.. list-table::
   :header-rows: 1

   * - Paths
     - Mode
     - SS setup, hold
     - TT setup, hold
     - FF setup, hold
   * - all
     - func
     - 69.6, 30.5
     - 198.0, 15.7
     - 254.4, 9.3
   * - all
     - shift
     - 609.9, 30.5
     - 689.5, 15.7
     - 733.5, 9.3
   * - into the SRAM pins
     - func
     - 210.8, 93.2
     - 427.8, 41.8
     - 547.6, 12.1
   * - out of the SRAM
     - func
     - 579.0, 136.9
     - 597.3, 150.9
     - 607.7, 158.4

The worst hold at FF, 9.3 ps in the first two rows, is between the block's own
registers, on scan links (one of them from the spare flop ``spare_c23_dff_1``),
and rests on no SRAM view. Into the SRAM pins the worst hold at FF is 12.1 ps
(``waddr_in[1]`` of bank 4, estimate).

Resets
------

Each reset has a two-flop synchroniser on its own clock, synchronous on
assertion and on release, so the clock must run while the pin is low.
``test_mode`` high holds both synchronisers released. Both pins may fall at
any time, alone or together, except at power-up, where both pins must fall
together, since a core released while the ring is not yet reset can take a
transfer from it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Outputs in reset
     - Ready after release
   * - core_rst_n
     - 6 core_clk cycles
     - rec_ready and pkt_valid low
     - ``rec_ready`` is high at the 6th ``core_clk`` rising edge after
       ``core_rst_n`` rises, at the latest
   * - ring_rst_n
     - 4 ring_clk cycles
     - ring_out_valid low, ring input ignored
     - frames sampled from the 4th ring_clk edge on are executed

Handshakes on the first three ``core_clk`` edges after ``core_rst_n`` falls
complete normally, and from the fourth edge on no record is taken and no beat
is offered. Ring beats sampled from the third ``ring_clk`` edge after
``ring_rst_n`` falls are ignored.

A core reset alone:

- It discards every record in the block and every packet not yet sent. A
  packet cut by the reset ends without ``pkt_last``, and the dispatcher must
  discard it.
- It returns the core configuration to its reset values and clears the
  counters, whatever the ring's shadows hold, so an apply is needed to restore
  the configuration.
- It returns the core half of both handshakes to idle. The core holds both
  acknowledges high during reset and for 12 ``core_clk`` cycles after release,
  which covers a ring reset that acts up to 15 ns after the pins fall at
  power-up.

A ring reset alone returns the shadows, STATUS, counter registers and pending
commands to their reset values. The core keeps running on its current
configuration, and a transfer or snapshot in progress is abandoned.

The reset pins feed only the first synchroniser stage. Their setup arcs in the
func models count the clock latency as any input does, so the top must keep the
bounds of the constraints (909 ps and 5 ns, no hold) for them. The shift models
have no arc on them, since ``test_mode`` holds both synchronisers released.

Scan
----

Eight chains are stitched by placement. Chains 0 to 6 hold the ``core_clk``
flops and chain 7 the ``ring_clk`` flops, so no chain crosses a clock domain.
The two reset synchronisers and the first stages of the signal synchronisers
(eight flops) are not in any chain. In shift mode both clocks run at 10 ns
(100 MHz) with ``test_mode`` high. ``scan_en`` high opens every clock gate
and must be low for capture.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - scan_in, north x (um)
     - scan_out, south x (um)
     - Flops
     - scan_out
   * - 0
     - core_clk
     - 9.276
     - 9.276
     - 2,047
     - inverted
   * - 1
     - core_clk
     - 29.072
     - 27.984
     - 2,047
     - inverted
   * - 2
     - core_clk
     - 48.828
     - 46.620
     - 2,047
     - inverted
   * - 3
     - core_clk
     - 68.560
     - 65.296
     - 2,047
     - inverted
   * - 4
     - core_clk
     - 88.332
     - 98.220
     - 2,047
     - inverted
   * - 5
     - core_clk
     - 108.112
     - 113.040
     - 2,047
     - inverted
   * - 6
     - core_clk
     - 127.884
     - 127.884
     - 2,047
     - inverted
   * - 7
     - ring_clk
     - 134.460
     - 134.460
     - 416
     - upright

The scan flop (SDFH) has only QN, so every link of a chain inverts. A chain of
odd length returns its input inverted, which applies to chains 0 to 6, and the
test patterns must allow for it. Lengths and polarities are from the chain
trace of the final netlist (``signoff_11``). A gate-level simulation without
delays shifted 128 bits through every chain at 100 MHz with both clocks in
phase, with no wrong bit (``signoff_11``).

``scan_en`` is timed in shift mode against both clocks with the 365 ps budget
of the core inputs. Its tree has 1,030 buffers, 16 levels and at most 24 loads
a net, and reaches 15,834 enable pins (14,745 scan flops and 1,089 clock gates).
The worst setup slack at the enable pins is 2,768.7 ps at SS, on a crossing
against its 5 ns bound (7,840.2 ps against the pin's own clock). The worst
hold slack is 110.1 ps at SS and 40.3 ps at FF (``signoff_11``,
scan-enable report).

Routing over the block
----------------------

The top may route nothing over the block on M1 to M9. The abstract obstructs
M1 to M9 and the threshold-voltage implant layers over the whole outline. It
opens only a lane from the edge to each signal pin in the plane of the pin's
layer, 0.472 um deep and 0.072 um (the wide-metal spacing) wider than the pin
on each side, so the lanes of one pin row merge into one opening, and it
leaves the M9 supply straps open over their whole length, up to the north and
south edges. A trial top routed a straight net from the die edge to each of
the 751 signal pins with no router violation (``make top-trial``, run
top_route_trial, repeated on the abstract of ``signoff_11 (views)``).
The top reaches each signal pin from outside the outline, so its tracks in
front of the pins on that edge's two layers must be kept free for those nets.
Inside, signals and clocks use M2 to M7, and the supply uses M1, M2, M5, M7,
M8 and M9.

The Pad layer above M9 is not obstructed. Routing on it over the block would
pass over the VDD and VSS pin straps and has not been checked.

Models and abstract
-------------------

Built by ``make handoff`` into ``build/views`` and read back against the
layout (``signoff_11 (views)`` for the abstract and the first models, and
``handoff_17`` on the release 1.7 layout for the models of both modes).

Included:

- The abstract with the outline, the 751 signal pins, VDD and VSS on M9, and
  the obstructions with their pin lanes (753 pins read back with 0 misses,
  844 pin shapes with no lane blocked). The read-back also fails on a supply
  pin that stops short of the outline.
- Liberty models at SS, TT and FF in func mode with the propagated clock tree.
  Setup and hold carry the block's derates, and clock-to-output carries none,
  so that the top derates it like its own cells. There are arcs on every port
  except ``scan_en``, ``test_mode`` and the twelve ignored ``rec_data`` bits
  (122:120 of each lane). Each corner's 2,932 arcs are within 3 ps or 2% of
  the layout, the worst being ``scan_out[4]`` at -3.66 ps at SS
  (``handoff_17``). No port arc passes through the SRAM.
- Liberty models at SS, TT and FF in shift mode, described below with the
  figures of ``handoff_17``.
- The standalone constraints of both modes, each read by a plain timer on the
  final netlist without a warning or an error.
- The final netlist (60,495 instances, no fill or tap cells), the GDS and the
  extracted parasitics of each corner.

The models' minimum period is the period that the worst path between
registers needs, plus the setup uncertainty. Its figures at each corner are
in the table of the next section.

Shift-mode models
~~~~~~~~~~~~~~~~~

The shift models ``rsu_shift_SS.lib``, ``rsu_shift_TT.lib`` and
``rsu_shift_FF.lib`` (libraries ``rsu_shift_SS`` and so on) stand beside the
func models, each written in a session of its own from the layout grade's
shift constraints: both clocks at 10 ns, ``test_mode`` at 1 by case analysis,
and ``scan_en`` timed as an input against both clocks. The figures below are
from ``handoff_17``, ``make views top-trial`` and ``make handoff`` on the
clone of signoff_17_record (commit 30b5c2d), which built the release 1.7
layout's views with the 1.2 GHz grade's constraints and sign-off's
extraction.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Arcs in the shift models
   * - rec_valid, rec_data (500 bits), pkt_ready, scan_in[0:6]
     - core_clk
     - setup, hold
   * - ring_in_valid, ring_in_sof, ring_in_data, scan_in[7]
     - ring_clk
     - setup, hold
   * - rec_ready, pkt_valid, pkt_data, pkt_header, pkt_last, scan_out[0:6]
     - core_clk
     - clock to output
   * - ring_out_valid, ring_out_sof, ring_out_data, scan_out[7]
     - ring_clk
     - clock to output
   * - scan_en
     - core_clk and ring_clk
     - setup, hold against each

Fifteen ports have no arc in shift mode:

- ``test_mode``, which the constraints hold at 1.
- ``core_rst_n`` and ``ring_rst_n``. With ``test_mode`` high the OR gate at
  each synchroniser's input is held, so the pin reaches no register and its
  bound ends on that gate. In func mode their setup arcs are path exceptions
  and are not compared.
- The twelve ignored ``rec_data`` bits (122:120 of each lane), as in func mode.

Every port arc that the two modes share is the same in both models, and the
clock pins' minimum period and pulse width differ by 0.01 ps at most. The
shift models add the eight ``scan_en`` arcs and lose the four setup arcs of
the resets. The read-back holds the shift models to the layout timed in shift
mode by the rule of the func models (3 ps or 2%). It takes each ``scan_en``
arc from the paths launched by its own clock, since the worst path to a clock
is otherwise the other clock's crossing under its 5 ns bound. Every port
group that the constraints time against a clock must have an arc compared
there.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Arcs compared
     - Worst difference (ps)
     - core_clk needs, model (ps)
     - ring_clk needs, model (ps)
   * - func
     - SS
     - 2,932
     - -3.66, ``scan_out[4]``
     - 744.59, 769.59
     - 836.53, 986.64
   * - func
     - TT
     - 2,932
     - -2.34, ``scan_out[4]``
     - 518.53, 543.53
     - 555.91, 705.93
   * - func
     - FF
     - 2,932
     - -1.71, ``scan_out[4]``
     - 401.65, 426.65
     - 395.43, 545.51
   * - shift
     - SS
     - 2,940
     - -3.66, ``scan_out[4]``
     - 1,605.41, 769.59
     - 901.24, 986.64
   * - shift
     - TT
     - 2,940
     - -2.34, ``scan_out[4]``
     - 1,015.83, 543.53
     - 600.26, 705.93
   * - shift
     - FF
     - 2,940
     - -1.71, ``scan_out[4]``
     - 699.90, 426.65
     - 432.29, 545.51

The period needed is that of the worst path of the layout to the clock, with
the ports at zero delay. In shift mode the worst path to ``core_clk`` is
``scan_en``'s own, through its buffer tree to a scan flop's SE pin, and its
figure equals the larger ``scan_en`` setup arc to ``core_clk`` at the same
corner. The models'
minimum period counts only the paths between registers, plus the setup
uncertainty, so it is the same in both modes. Both are far inside the 10 ns
shift period.

The 1.1 GHz grade shares these models. Its shift constraints differ from the
1.2 GHz grade's only in the bounds of one core period (909 or 833 ps) on
``core_rst_n`` and on the handshakes between the clocks, and neither reaches
a port arc in shift mode. An SS shift model written from the 1.1 GHz grade's
shift constraints in a session of its own, on the release 1.3 layout and
its parasitics (run ``views_15_release``), was identical to its
``rsu_shift_SS.lib`` to the byte. That comparison is not part of ``make
handoff`` and was not repeated at TT or FF, nor on the 1.7 layout.

The chip's shift timing loads the shift models for every copy of the block,
with the chip's own shift constraints. Those must keep what the bin's shift
constraints of the block state (``rsu_1200_shift.sdc`` at 1.2 GHz,
``rsu_shift.sdc`` at 1.1 GHz), because the models carry no exception:

- The paths of ``scan_en`` from one clock's launch to the other clock's pins
  are bounded at 5 ns and have no hold check.
- The port budgets are those the block was closed to, 365 ps in and 455 ps
  out for ``scan_en`` and chains 0 to 6 and 2.25 ns for chain 7. They count
  from the reference pins' shift latencies in ``rsu_clock_latency.csv``,
  which equal the func latencies.

Left out, or not checked:

- The handshake exceptions between the clocks are not in the models, since
  they bound only paths inside the block. Neither are the bounds on the
  resets and on ``scan_en``'s crossings, which the chip's constraints must
  keep.
- The models' pulse-width, minimum-period and clock-tree arcs were not
  compared with the layout.
- The three SPEF files are one extraction, because ASAP7 has one RC rule set
  (55.03 pF of wire at every corner).
- The SRAM's timing, power and drop rest on its typical view at every corner.
- The GDS holds the SRAMs as empty cells of their own name, since the kit has
  no layout for them.
- The abstract carries no antenna values (ASAP7 has no antenna rules) and no
  ``SYMMETRY`` statement.
- The top-level route trial uses straight nets on the pins' own tracks, with
  no supply mesh, timing or other blocks (run top_route_trial).

Spare cells and metal-only ECOs
-------------------------------

From release 1.1 the base layers hold 680 spare cells in 40 clusters on an
8 x 5 grid, so a functional fix after the base masks are made needs new
metal masks only. Every cluster holds two INVx2, a BUFx2, two NAND2x1, two
NOR2x1, two AND2x2, an OR2x2, an XOR2xp5, an AO22x1 and an OAI22xp5 (the
approved list has no mux cell, so an AO22 with a spare inverter serves as a
2:1 mux), an AOI21xp5, an OAI21xp5 and two SDFHx1 scan flops, all LVT. Every
point of the core outside the macros lies within 21.1 um of a cluster, along
the routing grid. The plan (Ray sorting unit: design plan, section Spare
cells) derives the mix, the count and the spread.

- Spare gate inputs are tied low through one TIELOx1 a cluster, and their
  outputs are open. The cells are fixed and dont_touch.
- Spare flops are sinks of a clock tree and links of a scan chain, with D tied
  low, so the chains test them and an ECO never changes a tree. Four of the
  80 are on ``ring_clk`` (clusters 30, 31, 38 and 39, over the ring unit), the
  rest on ``core_clk``. An ECO rewires D only, and gives a spare flop its
  synchronous reset through a spare AND2 or OR2.
- Every spare is named ``spare_c<cluster>_<kind>_<index>``, and the tie cells
  ``spare_c<cluster>_tielo`` and ``spare_c<cluster>_tiehi``. The final
  netlist lists them, so a change can be planned from it.

A change is made with ``make eco ECO=NAME`` on the released database. It takes
the RTL change and a gate-level patch onto free spares and existing nets from
``eco/NAME``, rewires the database, reroutes the changed nets on M1 to M7 and
writes a new DEF, GDS, netlist and SPEF. The placement, fill, taps, pins,
clock tree and supply mesh stay as released, so the base masks and the masks
of V7 to M9 are reused. ``make eco-signoff ECO=NAME`` runs the whole sign-off
on the result, with the release database as the frozen start, and with the
equivalence and RTL checks against the changed RTL. The stage and the patch
format are described in the notes Ray sorting unit: metal-only ECO. A trial
change, never released, proved the flow on the 1.1 layout (run ``eco_trial``)
and again on the 1.2 layout, with spares chosen there (run ``eco_trial_12``).
An ECO is signed off at the 1.2 GHz grade. ``make eco`` refuses a base whose
DEF differs from the released one (runs/release_17.sha256), so a patch never
lands on a database rebuilt by another tool or kit version.

For the top, an ECO of the block changes the netlist, the SPEF and the GDS,
and may change the timing models by a few picoseconds. The abstract, the pin
positions and the constraints do not change.

Compact derivative
------------------

``rsu_compact`` (release 1.4) is the same block on a smaller outline for a
tighter core tile, signed off at the 1.1 GHz grade (909 ps) only. It has the
release's RTL, ports, pin order, pin layers, clocks, modes and port budgets,
so every section above holds for it except the geometry below and the
figures, which come from its own runs (release 1.7 layout, runs
signoff_17_record and handoff_17). ``make handoff`` writes its views into
``build/compact/views/`` with the same file names, ``rsu_compact_func.sdc``
and ``rsu_compact_shift.sdc`` as its standalone constraints, and routes the
trial top to its abstract (751 of 751 pins, no violation, run handoff_17).

.. list-table::
   :header-rows: 1

   * - Item
     - Release (``rsu``, ``rsu_1200``)
     - Derivative (``rsu_compact``)
   * - Die
     - 170.100 x 113.400 um, 19,289 um2
     - 161.190 x 107.460 um, 17,322 um2
   * - Core
     - 2.700 2.700 167.400 110.700
     - 2.700 2.700 158.490 104.760
   * - West pins (514, records)
     - 0.204 um apart (median), at least 0.148 um
     - 0.188 um apart (median), at least 0.132 um where the M4 and M6
       tracks meet; lane 0 from y = 103.740 to 80.272 um
   * - East pins (147, packets)
     - 0.692 um apart (median)
     - 0.652 um apart (median)
   * - VDD on M9
     - 15 straps, x = 10.8 to 162.0 um
     - 14 straps, x = 10.8 to 151.2 um
   * - VSS on M9
     - 16 straps, x = 5.4 to 167.4 um
     - 15 straps, x = 5.4 to 156.6 um
   * - Supply straps
     - 1.6 um wide, 10.8 um pitch, full die height
     - the same, y = 0 to 107.46 um
   * - Clock latency, core_clk, SS late
     - see ``rsu_clock_latency.csv``
     - 227.9 ps at the reference pin (195.3 ps early)

The die's width is not a multiple of the 10.8 um strap pitch either, so only
R0 keeps the straps on a top grid at the block's phase. The derivative's
figures that rest on the SRAM's typical-only view (power, IR drop, SRAM pin
timing) are estimates, as for the release.

The derivative's shift models are written from its own shift constraints
(``rsu_compact_shift.sdc``) and have the release's arcs by port group, with
the same fifteen ports left without an arc. ``handoff_17``, on the clone of
signoff_17_record, read sign-off's parasitics of the derivative and gave the
figures below.
As on the release, every port arc that the two modes share is the same in
both models.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Arcs compared
     - Worst difference (ps)
     - core_clk needs, model (ps)
     - ring_clk needs, model (ps)
   * - func
     - SS
     - 2,932
     - -5.46, ``scan_out[7]``
     - 808.04, 833.05
     - 864.37, 1,014.37
   * - func
     - TT
     - 2,932
     - -3.39, ``scan_out[7]``
     - 566.68, 591.70
     - 568.24, 718.24
   * - func
     - FF
     - 2,932
     - -2.25, ``scan_out[7]``
     - 438.19, 463.19
     - 408.41, 558.41
   * - shift
     - SS
     - 2,940
     - -5.46, ``scan_out[7]``
     - 1,386.07, 833.05
     - 882.89, 1,014.37
   * - shift
     - TT
     - 2,940
     - -3.39, ``scan_out[7]``
     - 905.12, 591.70
     - 578.24, 718.24
   * - shift
     - FF
     - 2,940
     - -2.25, ``scan_out[7]``
     - 645.56, 462.44
     - 408.41, 558.41

In shift mode the worst paths of the derivative end on SE pins, from
``scan_en``, except to ``ring_clk`` at FF, where a path between registers
needs more.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Contents
   * - ``build/views/rsu.lef``
     - abstract
   * - ``build/views/rsu_SS.lib``, ``rsu_TT.lib``, ``rsu_FF.lib``
     - timing models, func mode
   * - ``build/views/rsu_shift_SS.lib``, ``rsu_shift_TT.lib``,
       ``rsu_shift_FF.lib``
     - timing models, shift mode
   * - ``build/views/rsu_func.sdc``, ``rsu_shift.sdc``
     - standalone constraints of each mode
   * - ``build/views/rsu_clock_latency.csv``
     - reference pin latencies by mode and corner
   * - ``build/views/rsu_SS.spef``, ``rsu_TT.spef``, ``rsu_FF.spef``
     - parasitics read for each model
   * - ``build/views/rsu.v``
     - final netlist without fill and taps
   * - ``build/views/rsu.gds``
     - routed layout, SRAMs as empty cells
   * - ``flow/pin_order.cfg``
     - pin order by edge, layers and span
   * - ``scripts/cell_list.py``
     - approved cell list from the kit's Liberty files (``make cell-list``,
       411 cells approved and 225 barred)

``make handoff`` rebuilds the layout and then the views, and ``make views``
rebuilds the views alone whenever the finished layout changes. ``make
handoff`` then builds the derivative's into ``build/compact/views/``, which
``make handoff LAYOUT=compact`` builds alone.

Each layout's views are read back against the layout. The figures below are
those of run handoff_17, on the clone of signoff_17_record with sign-off's
extraction (sections Models and abstract, and Shift-mode models).

.. list-table::
   :header-rows: 1

   * - View
     - Release layout
     - Compact derivative
     - Read-back
   * - Abstract (``rsu.lef``)
     - 751 signal pins, VDD and VSS on M9
     - the same pins on its own outline
     - every pin to 1 nm, no lane blocked, and a trial top reached 751 of
       751 pins
   * - Func models, ``rsu_SS/TT/FF.lib``
     - 2,932 arcs a corner, worst -3.66 ps (``scan_out[4]``, SS)
     - 2,932 arcs, worst -5.46 ps (``scan_out[7]``, SS)
     - each arc within 3 ps or 2% of the layout
   * - Shift models, ``rsu_shift_SS/TT/FF.lib``
     - 2,940 arcs a corner, with ``scan_en`` against both clocks, worst
       -3.66 ps
     - 2,940 arcs, worst -5.46 ps
     - the same rule on the layout timed in shift mode, with an arc compared
       in every timed port group
   * - Standalone constraints
     - ``rsu_1200_func/shift.sdc``, ``rsu_func/shift.sdc``
     - ``rsu_compact_func/shift.sdc``
     - read by a plain timer without a warning
   * - Netlist, GDS, SPEF at SS, TT and FF
     - from the routed layout
     - from the routed layout
     - the netlist holds approved cells only, no fill or tap

The models of both modes are written at the layout grade's constraints. The
1.1 GHz grade shares the release's models, since no port arc depends on the
core period.

Open points
-----------

- Hold margins at FF are small. On the release they are +13.1 ps between
  the block's own registers, +14.9 ps at ``ring_in_data`` and +19.3 ps into
  the SRAM pins (estimate), and on the derivative +13.2, +16.9 and +16.6 ps
  (runs signoff_17_record, port_slack_17 and worst_paths_17). No margin for
  the top's own variation was checked.
- The block's own static drop at 1.2 GHz is 1.02% (7.1 mV) on VDD and 0.88%
  (6.2 mV) on VSS at its worst point (estimate, signoff_17_record), so the
  top's drop up to the block's supply pins has to fit in the remaining 0.98%
  and 1.12% of the 2% limit.
- The budgets assume that the neighbours' port registers are clocked at the
  block's register arrival. The top's spine and neighbour insertion have not
  been checked against them.
- Only R0 has been checked, and the top-level route was tried only with
  straight nets to each pin, without a top supply mesh.
- The three SPEF files are one extraction.
- The SRAM has a typical view only, so its timing, power and drop are
  estimates at every corner.
- The Pad layer over the block is not obstructed, and routing on it has not
  been checked.
