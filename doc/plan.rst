Ray sorting unit: design plan
=============================

The ray sorting unit sits between the ray generation front end and the traversal
dispatcher of a ray-tracing core. It computes a coherence key for up to four
records a cycle and gathers records of equal key hash into bins, so that the
dispatcher receives packets of rays that start in the same region of the scene
and point into the same octant. It is built flat on ASAP7 as one level,
``rsu``, with a configuration ring on ``ring_clk`` at 200 MHz and ``core_clk``
at 1.2 GHz (833 ps); the same layout serves the 1.1 GHz (909 ps) speed bin. What is visible at the ports is in the interface specification.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Function
   * - rsu_input
     - 1
     - input register at the west edge, front-end hold, flush sequencing,
       record counters' increments
   * - rsu_key_lane
     - 4
     - FP32 origin to grid cell, Morton interleave with octant, CSD hash
       multiply, crossbar stage with skid register and credits
   * - rsu_bank
     - 8
     - four lane FIFOs, arbiter, bin state and one-cycle allocation, age check,
       candidate offer, SRAM write and read sequencing
   * - rsu_sram
     - 8
     - wrapper of one fakeregfile_128x64 (128 words of 64 bits, one read port
       and one masked write port)
   * - rsu_drain
     - 1
     - epoch counter, claims for two read channels, two packet buffers per
       channel, claim-order output stage
   * - rsu_ring
     - 1
     - ring node, shadows, transfer and snapshot handshakes, core
       configuration registers and counters
   * - rsu_sync, rsu_reset_sync, rsu_clock_gate
     - 
     - wrappers of the synchroniser, reset synchroniser and ICG cell

Pipeline
--------

Edges are counted from the acceptance edge, 0. With no contention:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - input register (rsu_input)
   * - 1
     - K1: FP fields, exponent difference, special cases
   * - 2
     - K2: mantissa shift, negative increment, clamp to cell index
   * - 3
     - K3: Morton key, hash input, CSD partial products reduced to four rows
   * - 4
     - K4: final reduction and add, bank, bin and check
   * - 5
     - crossbar register (main or skid)
   * - 6
     - FIFO write in the bank (entry sent on the crossbar bus in cycle 5)
   * - 7
     - allocation: bin state updated, SRAM write registered
   * - 8
     - SRAM write edge

Edges 9 to 11 are spare for timing fixes in the key lane or crossbar, within the
11-cycle limit.

Front-end hold
~~~~~~~~~~~~~~

The input register and K1 to K4 advance as one pipeline under a single
registered hold. Each lane's crossbar stage has a main register and a skid
register. An entry in the main register is sent when the lane holds a credit
for the target FIFO. If it cannot be sent, the entry arriving from K4 goes into
the skid register, and the hold rises at the next edge. The hold falls once
every skid register is empty. ``rec_ready`` is the inverse of the hold, and is
also low during a flush and in reset.

The configuration (exponents and ``split_types``) is captured into the input
register with each accepted beat, one copy for the four lanes, and
``split_types`` travels with the record through K1 to K4. A record held by the
hold across an apply therefore keeps the configuration of its acceptance edge.

Credits
~~~~~~~

Each lane keeps one credit counter for each bank (its FIFO there), set to the
FIFO depth by reset. A credit is spent when an entry is sent. The bank returns
it with a registered pulse when it takes that FIFO's head. The loop from send
to reuse of the credit is three cycles, so a depth of 4 keeps one lane streaming
to one bank.

Flush
~~~~~

A flush request from the ring unit sets a registered close flag in rsu_input.
The flag forces ``rec_ready`` low and blocks new valid bits into the input
register, but does not drive the hold, so the key lanes keep draining. When the
front end is empty and every bank reports its FIFOs empty with no allocation in
flight, for three consecutive cycles, rsu_input sends one mark pulse to the
banks and clears the flag.

Bank
~~~~

Bin b occupies SRAM words 8b to 8b+7. Slot s sits in word 8b + s/2, in the low
half for even s. A write drives the entry onto both halves and masks one.

Each cycle the arbiter picks one FIFO head, round robin over lanes, skipping a
head whose bin is full or closed or is being claimed in that cycle. In the same
cycle the bin's count is selected, incremented, compared with 16 and written
back. A head of the other type (split_types clear) closes the bin instead.

Per-bin state in flops: 5-bit count, type, 8-bit age stamp, aged flag, old
flag, closed flag. The age check visits one bin a cycle (the low four bits of
the drain's cycle counter) and sets aged when the bin is not empty, the limit
is not 0 and either the epoch less the stamp, modulo 256, is at least the limit
or the bin is old. The check sets old when that difference is 128 or more. It
reaches 128 before it can wrap, and every limit is below 128, so a bin that has
waited 256 epochs or more is still aged at once.

Offer and claim
~~~~~~~~~~~~~~~

Each bank registers one candidate (a full, aged or closed bin, found from a
rotating pointer) with its bin number and a full flag, so a bin is offered from
the edge after its 16th allocation. The drain registers a one-hot claim, one a
cycle, round robin over banks and alternating channels, decided from the offers
of the previous cycle. An offer seen in the cycle of a claim to that bank is
skipped as stale. A channel claims only when it has a free packet buffer.

With the claim taking effect at edge c:

- at c the bin state is reset and its count n, type and bin number are
  registered for the header, and no head for that bin is served in the cycle
  before c, so a waiting record is allocated at c+1 and written at c+2;
- word w is read at edge c+1+w, held in the bank at c+2+w with its channel,
  buffer and word tags, and written into the packet buffer at c+3+w;
- the bank shows a new candidate only while at most one read of the current
  packet is left, so the next claim to that bank lands on the last read's edge
  at the earliest.

A full offer (8 reads) lets a channel claim again 8 edges later, so its next
read follows its last read with no idle cycle. For a partial bin the count is
known from c+1, and the channel's next claim lands at max(c+3, c+k) for k =
ceil(n/2) reads, so packets of four or fewer entries leave one or two idle
cycles on their channel.

The output sends packets in claim order from a queue of channel numbers
written at each claim. It starts a packet once word floor(k/2) is in the
buffer and then sends one beat a cycle. A buffer is free again when its last
beat is loaded into the output register.

Age check
~~~~~~~~~

The drain's free-running cycle counter is registered in each bank. Its low four
bits select the bin checked in a cycle and its upper eight bits are the epoch.
The check is pipelined by one cycle and tests again that the bin is still not
empty and not being claimed. A bin's stamp is the epoch of its first entry,
plus one when that bin's check slot has already passed in the epoch, so a bin
ages between 16L+1 and 16L+16 cycles after its first entry for a limit of L.

The reset age limit is the largest, 127 epochs (2,032 cycles). At the full
rate a bin fills in 256 to 512 cycles, and a limit near that sends many bins
out part filled, which costs output beats: the top-level smoke test gave 3.2
to 3.27 records per cycle at a limit of 32 against 3.58 with ageing off.

Reset
~~~~~

Each domain has a two-flop reset synchroniser (synchronous on assertion and
release). In the core its output drives one pipeline register per unit, and the
units' other flops reset synchronously. ``rec_ready`` and ``pkt_valid`` are
gated by a registered enable that follows the synchroniser output, so they fall
before any unit sees the reset, and rise only after every unit has been
released. ``test_mode`` forces both synchronisers released.

Clock gates
~~~~~~~~~~~

Wide data registers with an enable are clocked through ICG cells behind
rsu_clock_gate, whose test enable is ``scan_en``: FIFO slots, packet buffer
words, the input register, key lane stages, shadows and snapshot registers.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Both handshakes are four-phase with two-flop synchronisers on the request and
acknowledge. The transfer register (ring domain, not reset) changes only while
the transfer handshake is idle, and the core copies it on the synchronised
request's rising edge. The snapshot register (core domain, not reset) changes
only on an edge at which the core's acknowledge rises. That is the take, on the
synchronised snapshot request's rising edge, or the first edge of a core reset
that finds the acknowledge low. The acknowledge stays high through a core reset
and for 12 cycles after it, and falls only once the request is low. The ring
copies the register on the synchronised acknowledge's rising edge, after a
request that it raised only with the acknowledge seen low. In both handshakes
the data is therefore stable for at least two cycles of the receiving clock
before it is sampled.

Floorplan
---------

The 1.5:1 outline is the die, the area that chip integration reserves. The
core is inset 2.7 um on every side for the 751 edge pins, and the row count is
the one whose utilisation (standard cells and macros over the core) is nearest
52%. The frozen netlist has 6,984 um2 of cells (LEF sizes) and 2,247 um2 of
macros, so the die is 170.100 x 113.400 um (19,289 um2) and the core
164.700 x 108.000 um (400 rows) at 51.9%. The floorplan notes in
``flow/floorplan.rst`` give every coordinate.

- West band: the input register along the west pins and the four key lanes,
  lane 0 northmost, in the order of ``rec_data``.
- Middle band: eight bank tiles in two rows of four. The north row's macros
  sit flush with the north core edge in R0 and the south row's with the south
  edge in MX, so every macro's pins face west towards its bank logic. Between
  neighbouring macros there are 18 um of rows beside the 2 um halos, so every
  row segment gets taps (rows under 14 um beside a macro get none). The
  crossbar bus runs east-west in the 40.8 um channel between the rows.
- East band: the drain, its packet buffers and the output register along the
  east pins.
- The ring node sits by the north pins and its output by the south pins.
- Pins follow the team's pin-order file ``flow/pin_order.cfg``: records on the
  west edge in lane order on M4 and M6, packets on the east edge on M4 and M6,
  the ring input, ``ring_clk``, ``ring_rst_n`` and ``scan_in`` on the north
  edge, and the ring output, ``core_clk`` (centre), ``core_rst_n``, the test
  controls and ``scan_out`` on the south edge, on M5 and M7.
- Power: rails on M1 and M2, straps on M7 at half the mesh pitch under a mesh
  on M8 and M9 over the whole core, with the M9 straps running to the die's
  north and south edges as the supply pins, and M5 straps over each macro down
  to its M4 supply pins.
  Signals are routed on M1 to M7 only.

Spare cells
-----------

The base layers carry spare gates and flops, so that a functional fix after
the base masks are made needs new metal masks only. Spares sit in 40 clusters
on a regular 8 x 5 grid over the core (pitch 20.59 x 21.60 um). A grid point
that falls in a macro keep-out moves to the nearest place clear of it and of
the taps. Every cluster holds every kind, so every point of the core outside
the macros lies within 21.1 um of each kind, measured along the routing grid
(``flow/spares.py`` computes it for the placed clusters). With the platform's
average wire values a 21 um leg is about 3.6 fF and 0.7 kOhm, the load of a
few gate inputs, so each spare gate in a patched path costs roughly its own
delay and 10 ps of wire at SS. A fix in a register-to-register path of the
core domain, where sign-off leaves at least 90 ps, then closes without
repair, while a fix at a port needs its budget checked.

The mix follows the cells that the design uses and the logic most likely to
need a fix:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
     - Reason
   * - inv, buf
     - INVx2, BUFx2
     - 2, 1
     - polarity, a delay for hold, splitting a load
   * - nand2, nor2
     - NAND2x1, NOR2x1
     - 2, 2
     - any small function, with the inverters
   * - and2, or2
     - AND2x2, OR2x2
     - 2, 1
     - enables and reset values (a register's reset value changes by an AND
       or OR with the unit's synchronous reset in its D path)
   * - xor2
     - XOR2xp5
     - 1
     - the hash, the key lanes' compares and the bins' fill counters
   * - ao22, oai22
     - AO22x1, OAI22xp5
     - 1, 1
     - 2:1 multiplexers (the approved list has no mux cell; an AO22 with a
       spare inverter on the select is one), as in the bins' and channels'
       selects, where OAI22 is the design's most used gate
   * - aoi21, oai21
     - AOI21xp5, OAI21xp5
     - 1, 1
     - the offer search and the drain's age check, which are built of them
   * - dff
     - SDFHx1
     - 2
     - new state, such as a pipeline stage or a sticky flag

All spares are LVT, so they add no SLVT. There are 680 spares (17 a
cluster), 1.17% of the 58,091 logic instances of the 1.1 layout, and one
TIELO and one TIEHI a cluster. Every gate input is tied low, and gate outputs
are open.

Spare flops are clocked in the base layers, so an ECO never touches a clock
tree. Each flop is a sink of the tree and sits on a scan chain, with D tied
low, so its clock pin is balanced with the rest and the chains test it. One
flop of each of the four clusters centred over the ring unit (east of the
last macro column, north of the channel) is on ``ring_clk``, the other 76
are on ``core_clk``. The design resets synchronously, so an ECO gives a spare
flop its reset through a spare AND2 (reset value 0) or OR2 with the inverted
reset (reset value 1) in its D path, fed from the unit's reset register. An
ECO rewires D only, and the flop's QN keeps its chain load.

All spares are named ``spare_c<cluster>_<kind>_<index>``, the tie cells
``spare_c<cluster>_tielo`` and ``spare_c<cluster>_tiehi``. They are inserted
after the scan swap, fixed, before global placement, so the logic is placed
around them.

Clocking
--------

``core_clk`` enters at the south centre, the spine point shared with the
traversal and shading neighbours. Its tree is built to at most 350 ps of
insertion (plan 300) and 80 ps of skew (plan 60) at SS over flops, clock
gates and the 16 macro clock pins. The macros need 50 ps of hold at every pin.
Clocking them early is allowed only inside the 80 ps, for example 40 ps of
flop skew and at most 36 ps of advance at SS, and the rest of their hold is
met by buffers near the pins. ``ring_clk`` enters at the north edge and
clocks about 400 flops of the ring unit.

Both trees are held to 70 ps of transition at every clock pin and corner. The
leaf buffers (BUFx8 to BUFx16f) drive clusters of at most 30 pins within
50 um, about 52 ps at TT and 65 ps at SS, and the cells are about 1.25 times
slower at SS than at TT on these paths, so 70 ps at SS keeps TT under 56 ps.

In shift mode both clocks run at 10 ns and ``test_mode`` is high, which holds
both reset synchronisers released. ``scan_en`` is high while the chains shift,
which opens every clock gate, and low for capture. It must settle at every
scan flop and clock gate between the last shift edge and capture and back, so
shift mode times it as an input of both clocks with the 365 ps budget of the
core inputs. Eight chains are stitched by placement: chains 0 to 6 hold the
``core_clk`` flops and chain 7 the ``ring_clk`` flops, so no chain crosses a
clock domain. The reset synchronisers and the synchronisers' first stages stay
out of the chains.

Power recovery (release 1.3)
----------------------------

The chip carries 128 instances of the block, so release 1.3 cuts the block's
power at both grades on the same outline, pins, pin order, macro places and
spare plan, with one layout as before. Power is judged on the bench's
workload window (workload_start_ns to workload_end_ns) at TT, as sign-off's
figure less the drop adder of the eight SRAMs: at most 44.0 mW at 1.2 GHz and
40.5 mW at 1.1 GHz.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

On the release 1.2 layout the block draws 75.9 mW at 1.2 GHz and 69.8 mW at
1.1 GHz on the window (run record "Power plan for release 1.3", runs
base12_rsu_1200 and base12_rsu). The SRAM views take 52.8 and 48.5 mW of it
(estimates, typical-only view). The view charges 1.345 pJ on every rise and
fall of rclk and wclk, whatever ren_in and wen_in are, and both port clocks ran
on every core cycle.

.. list-table:: Release 1.2 layout at 1.2 GHz, workload window, TT (mW)
   :header-rows: 1

   * - Unit
     - Clock
     - Registers
     - Combinational
     - Total
   * - input
     - 0.24
     - 0.94
     - 0.17
     - 1.35
   * - key lanes (4)
     - 0.82
     - 3.25
     - 1.38
     - 5.45
   * - banks (8)
     - 0.82
     - 5.02
     - 2.40
     - 8.25
   * - drain
     - 0.34
     - 1.13
     - 0.71
     - 2.18
   * - ring
     - 0.01
     - 0.47
     - 0.03
     - 0.50
   * - clock network
     - 5.21
     -
     -
     - 5.21
   * - logic, spares included
     - 7.45
     - 10.95
     - 4.69
     - 23.09

Of the 14,753 registers, 78.7% already sit behind a clock gate (input 96.5%,
key lanes 92.0%, drain 92.6%, banks 73.8%, ring 61.4%). All registers
together draw 10.9 mW. For the 3,142 ungated ones the run record has no
activity per register, so no gain from gating them can be estimated before a
run. The logic therefore stays as frozen and only the SRAM ports change.

SRAM port clock gates
~~~~~~~~~~~~~~~~~~~~~

Each SRAM port is clocked through a gate of its own (rsu_macro_clock_gate,
ICGx8DC LVT), enabled by the rsu_bank register that already drives the port's
enable: write_enable for wclk and read_enable for rclk. The test enable is
``scan_en``, as for every other gate, so shift opens both. ren_in and wen_in
stay connected, and at a removed edge the macro does what it does with the
enable low (no write, read data held). The read data register is clocked a
cycle after the read and sees the held output. ICGx1 would give about 400 ps
of transition into the 25 fF clock pin at SS, so the wrapper uses the strong
gate (about 40 ps of delay and 50 ps of transition).

In the bench's window each bank writes on about 450 and reads on about 225 of
every 1,000 cycles, so a port is clocked on a third of the edges. That puts
the SRAM views at about 18.4 mW at 1.2 GHz and 17.1 mW at 1.1 GHz, and the
block at about 41.6 and 38.5 mW (estimates, before the gates and the tree
change).

A gate held open changes nothing at the ports. Two assertions in rsu_sram
(read_clock_follows_enable, write_clock_follows_enable) require each port's
clock to be high in a cycle exactly when its enable was high at the cycle's
rising edge, outside shift, so the locked bench fails on a gate held open or
held closed. The flow check ``make macro-clock-check`` carries the rule to
the placed and routed netlists: each of the 16 macro clock pins must be
driven by a gate whose enable is its own bank's read_enable or write_enable.

The tree stage takes the gates' clock pins off the tree, leaves them out of
leaf copying and hangs each SRAM's two gates on a buffer beside its clock
pins, aimed at the flops' mean less the advance and the gate's delay. The
gate's delay is counted in the 80 ps of skew over every sink, gate pins
included, and in the 350 ps of insertion (Ray sorting unit: clock tree,
routing and finish, section Clock tree).

Compact derivative (release 1.4)
--------------------------------

The chip carries 128 instances, so every square micron of the block counts
128 times. ``rsu_compact`` is the release's RTL, pins, pin order, clocks,
modes, constraints and cell list on a smaller outline. It is synthesized,
placed, closed and signed off at the 1.1 GHz grade (909 ps) alone. The
release layout (``rsu``, ``rsu_1200``) is a layout of its own, whose DEF and
GDS match ``runs/release_17.sha256``.

The derivative builds under ``build/compact`` with ``LAYOUT=compact``. Its
settings are in ``flow/compact.mk``, by stage, beside the release's values in
``flow/flow.mk``.

.. image:: images/rsu_compact_layout.png
   :width: 480
   :alt: Routed layout of the compact derivative

The derivative's routed layout (``make final-image LAYOUT=compact``, picture
of ``build/compact/pnr/final_small.png``) has the release's arrangement on 378
rows, with the macro columns moved 1.8% of the width east.

Outline
~~~~~~~

The outline is the derivative's own target and replaces the release's 52%
start for it alone. The derivation is the release's (die at 1.5:1, core inset
2.7 um, an even row count, the die from the core), so the largest die within
17,360 um2 has 378 rows (380 rows give 17,496 um2).

.. list-table::
   :header-rows: 1

   * - Item
     - Release
     - Derivative
   * - Die
     - 170.100 x 113.400 um, 19,289 um2
     - 161.190 x 107.460 um, 17,322 um2
   * - Core
     - 164.700 x 108.000 um, 400 rows
     - 155.790 x 102.060 um, 378 rows
   * - Start (cells and macros over the core)
     - 51.9% (target 52%)
     - 58.2% (7,010 um2 of cells at 909 ps, 2,247 um2 of macros)
   * - Macro column span
     - 100.376 um
     - 100.376 um
   * - Channel between macro rows
     - 40.78 um
     - 34.82 um

The floorplan check holds each layout to its own outline and start: the
release to 52% within 1 point, the derivative to 378 rows and 58.2% within 1
point. ``make floorplan-cases`` shows each check refusing the other layout's
placement.

Free rows and band density
~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro columns are set by the tap rule and the macros' pin tracks, so the
cut falls on the west band (input and key lanes), the east band (drain and
ring) and the channel. The gaps between macros keep their size. The table
gives the free rows (core less macros and halos) by band and the density that
the release's own cells would give in them (``scripts/band_density.py``, cells
by their centre, taps and fill left out).

.. list-table:: Release cells in each band, placed and routed (um2 and density)
   :header-rows: 1

   * - Band
     - Release rows
     - Release, placed
     - Derivative rows
     - Release placed cells in them
     - Release routed cells in them
   * - West
     - 3,161
     - 1,910, 60.4%
     - 2,546
     - 74.4%
     - 81.8%
   * - East
     - 3,354
     - 1,993, 59.4%
     - 2,701
     - 73.5%
     - 79.5%
   * - Channel
     - 3,839
     - 2,275, 59.3%
     - 3,217
     - 70.7%
     - 75.8%
   * - Gaps, north and south
     - 3,913
     - 2,298, 58.7%
     - 3,913
     - 58.6%
     - 61.4%
   * - All
     - 14,266
     - 8,476, 59.4%
     - 12,378
     - 68.2%
     - 73.3%

Three things give the room back:

- Synthesis and repair at 909 ps only. Synthesis itself gains little (7,010
  against 7,036 um2 of cells, 48,411 against 48,811 cells), so the gain must
  come from the tree and the repairs, which added 623 um2 to the release at
  833 ps.
- Bands sized by content. The release's bank 3 column at 80% of the core width
  would take 7.3 of the 8.9 um from the west band. We place the columns so that
  both bands lose width in proportion to what they hold in the release (1,910
  and 1,993 um2 placed): bank 3's column moves to 81.8% of the width
  (``MACRO_EAST_BAND`` 0.182), the nearest column on the M5 pin phase, and the
  west band keeps 24.95 um and the east band 26.47 um (29.27 and 31.06 um in
  the release).
- The router takes horizontal wires over the macro rows on M6, where the
  release used only about a third of the tracks.

Channel and layer plan
~~~~~~~~~~~~~~~~~~~~~~

The lane broadcast runs east from the key lanes to the bank FIFOs across the
channel. Between the halos the channel has 30.82 um of rows (36.78 um in the
release). On the horizontal layers M2, M4 and M6 (36, 48 and 64 nm pitch) that
is 1,979 tracks, 1,385 after the 30% that global routing holds back on every
layer, against 2,361 and 1,653.

The macros block M1 to M4, so the tracks over the macro rows are M5 to M7
(M6 horizontal). Signals stay on M2 to M7 with one 30% adjustment everywhere,
and the router may use M5 to M7 over the macros. No region adjustment or
routing blockage steers the broadcast, because the feasibility run below met
its bars with the router's own layer choice. The pass bars of the feasibility
run are:

- no gcell edge short of tracks after global routing (overflowed edges must
  all have free tracks, GRT-9010);
- the router's tightest area in the channel at 100% or less (GRT-9011);
- setup at SS of 0 ps or better at placement, on the flow's estimate.

Ring spare area
~~~~~~~~~~~~~~~

Spares are fixed and clocked before placement, so the ring unit's clusters
cannot come from its placed cells. For the derivative they come from the
floorplan: the clusters centred east of bank 3's keep-out and north of the
north row's keep-out (x from 132.02 um, y from 69.14 um, to the core's
north-east corner) each give one spare flop to ``ring_clk``
(``SPARE_RING_AREA = macros``). That area holds four cluster centres, as the
release's fixed area does (136.3 to 167.4 um by 75.1 to 110.7 um), which stays
unchanged so that the release's DEF does not move. The mix and the 8 x 5 grid
are the release's, over the new core (pitch 19.47 x 20.41 um, 680 spares,
every free point within 20.9 um of a cluster).

Clock tree, power grid and margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage, the SRAM port clock gates and the macro clock check are
release 1.3's. The supply mesh keeps its 10.8 um pitch, its widths and the M7
straps at half pitch, and each macro keeps its own M5 grid, so the number of
straps follows the smaller core. Placement density, the repair margins and the
macro clock advance start at the release's values and are changed only from
the derivative's own runs (run records "Compact derivative feasibility" and
"Compact derivative closure").

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Outline
     - die at 1.5:1, core inset 2.7 um, row count nearest 52% utilisation
     - die 170.100 x 113.400 um, core 164.700 x 108.000 um, 51.9%
   * - Core cycle
     - 833 ps (909 ps) less 25 ps of setup uncertainty and about 40 ps of 5%
       late derate
     - about 770 ps (840 ps) of logic, wire and setup
   * - Record input
     - 833 (909) less the 365 ps input delay and 25 ps uncertainty
     - 443 ps (519 ps) for the port buffer, wire and setup of the west input
       register, from the mean clock arrival
   * - Packet output
     - 833 (909) less the 455 ps output delay and 25 ps uncertainty
     - 353 ps (429 ps) for clock-to-output (about 85 ps), the port buffer
       (about 60 ps) and the wire from the output register, from the mean
       clock arrival; the register's own offset from that mean is inside it
   * - Ring ports
     - 5 ns less 2.25 ns of port delay and 150 ps uncertainty
     - 2.6 ns
   * - Crossbar
     - one cycle from a lane's crossbar register to the farthest bank FIFO
     - about 150 um of wire
   * - Acceptance to bin write
     - eight stages in the pipeline table
     - 8 cycles, 3 spare within the limit of 11
   * - Cells
     - first synthesis at FIFO depth 4
     - 48,072 cells, 14,628 flops, 338 clock gates
   * - FIFO depth step
     - 32 FIFOs x 37 bits and their selects, by synthesis at depths 3 and 5
     - about 1,770 cells and 1,280 flops a step

The FIFO depth stays at 4: it meets the throughput target in the model (3.60
records a cycle) and the bench, and the cell count (48,072) is near the plan's
50,000. The depth is not changed to approach a cell count.

Results
-------

The release layout is signed off at 833 ps (``rsu_1200``) and 909 ps
(``rsu``), and the derivative at 909 ps (``rsu_compact``). The targets table
in README.md gives each target against the three configurations, and this
section holds the figures behind it. Both layouts are those of release 1.7,
and every figure comes from its run of commit 30b5c2d (signoff_17_record,
and the reports run on its clone: worst_paths_17, port_slack_17,
power_plan_17). Figures that rest on the SRAM's typical-only view are
estimates.

Figures by configuration
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification's limit
     - ``rsu_1200``, 833 ps
     - ``rsu``, 909 ps
     - ``rsu_compact``, 909 ps
   * - Die area, 1.5:1
     - release at most 19,290 um2, derivative at most 17,360 um2
     - 19,289 um2 (170.1 x 113.4 um, 400 rows)
     - as at 1.2 GHz
     - 17,321 um2 (161.190 x 107.460 um, 378 rows), 10.2% below the
       release
   * - Utilisation at the floorplan
     - the outline's own start within 1 point (release 52%, derivative
       58.2%)
     - 52.45%
     - as at 1.2 GHz
     - 58.74%
   * - Utilisation, routed (sign-off's placement check)
     - none
     - 65.3% of the core, 60,487 cells, 9,268 um2
     - as at 1.2 GHz
     - 72.0% of the core, 59,829 cells, 9,110 um2
   * - Port slack at SS by group
     - budgets of 365 ps in, 455 ps out
     - pkt_ready +75.5 ps, rec_data +78.9 ps, packet outputs +81.0 ps,
       rec_ready +109.3 ps
     - pkt_ready +151.5 ps, rec_data +154.9 ps, packet outputs +157.0 ps
     - pkt_ready +85.6 ps, rec_data +88.5 ps, rec_ready +91.0 ps, packet
       outputs +106.2 ps
   * - Port hold at FF by group
     - met
     - rec_data +20.3 ps, pkt_ready +29.9 ps, ring_in +14.9 ps
     - as at 1.2 GHz
     - rec_data +21.4 ps, pkt_ready +27.3 ps, ring_in +16.9 ps
   * - core_clk insertion and skew at SS, own clock report
     - insertion at most 350 ps, skew at most 80 ps over every pin
     - 206.8 to 265.6 ps, skew 58.8 ps, 32.7 ps without the gate pins
     - as at 1.2 GHz
     - 204.9 to 262.0 ps, skew 57.1 ps, 28.7 ps without the gate pins
   * - SRAM clock pins against the flops' mean at SS
     - the tree aims at 5 ps ahead
     - 13.5 ps after
     - as at 1.2 GHz
     - 9.5 ps after
   * - Clock-path transition at SS, TT
     - at most 70 ps (constraints)
     - 53.7 ps at ``clkbuf_4_12__f_core_clk``
     - as at 1.2 GHz
     - 58.3 ps, 47.9 ps at ``clkbuf_2_0_0_core_clk``
   * - SLVT instances
     - at most 32%
     - 4.38% of 60,487
     - as at 1.2 GHz
     - 3.93% of 59,829
   * - Spare cells
     - at least 1%, 8 x 5 grid
     - 680 in 40 clusters
     - as at 1.2 GHz
     - 680 in 40 clusters, four flops on ring_clk in the ring corner
   * - Scan enable in shift mode
     - met at SS and FF
     - 15,959 pins, depth 17, 1,020 buffers
     - as at 1.2 GHz
     - 15,662 pins, depth 16, 1,014 buffers
   * - Static IR drop, adder on each SRAM
     - at most 2%
     - 1.02% and 0.88%, 3.3 mW added
     - 0.93% and 0.81%, 3 mW added
     - 0.90% and 0.81%, 3 mW added
   * - Reset from all-X, scan shift
     - pass
     - eight chains, the 16 SRAM port clocks open in shift and following
       their enables after it
     - as at 1.2 GHz
     - as the release
   * - Mutants, coverage
     - 85% and 70% caught, 90% of lines and branches
     - 29 of 30 and 18 of 20 caught, 663 of 663 lines and 235 of 235
       branches
     - as at 1.2 GHz
     - as the release

Worst paths at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~

Setup at SS is +63.4 ps, at the offer search of bank 3, where
search_pointer feeds candidate_onehot. The next endpoints are the same
search in banks 3 and 7 (+63.6 and +64.6 ps, ``make worst-paths``, run
worst_paths_17, on sign-off's parasitics). This class has led since release
1.2. It is logic depth in the banks at the 40 ps repair margin, with SLVT at
4.38% of the 32% allowance left for a faster grade.

Hold at FF is +13.1 ps on a scan link into bank 4's bin counts, above the
+9.3 ps goal with the 16 ps repair margin, and the SRAM input pins keep
+19.3 ps (bank 5's raddr_in[6], estimate, on the view's 50 ps hold). The
SRAMs are clocked 13.5 ps after the flops' mean at SS instead of the 5 ps
ahead that the tree stage aims at. Each macro buffer hangs on a tree net
whose arrival, with the buffer, gate and wire, comes 18 to 24 ps late by the
stage's own estimate, since the nets nearest the aim are that far off
(flow/closure.rst, section Clock tree). Setup and hold pass with it, and the
skew over every pin stays at 58.8 ps.

Worst paths of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup at SS is +76.2 ps at the offer search of bank 7 (a bin count into
candidate_onehot). Hold at FF is +13.2 ps on a scan link inside bank 0's
FIFOs, and the SRAM input pins keep +16.6 ps (bank 6's wdata_in[37],
estimate). The ports' worst is pkt_ready into the drain's queue size
(+85.6 ps), and at FF the record inputs hold by +21.4 ps (``make worst-paths
port-slack LAYOUT=compact``, runs worst_paths_17 and port_slack_17).

The derivative's first 1.7 tree failed the skew limit (106.3 ps over every
pin), because the second tree build had given 13 clock gates a subtree of
their own and one macro was kept on a net that clocked it 20 ps early. The
tree stage now copies such gates to the leaves after the second build too,
and keeps a macro on an early net only when no other was measured, which
gave 57.1 ps (runs/signoff_17.rst, section "Derivative's clock tree"). Its
SRAMs are clocked 9.5 ps after the flops' mean at SS. Its cells fill 72.0%
of the core, against 65.3% in the release, which leaves less room for repair
in a later change.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check on the bench's workload window (975 to 17,635 ns at
833 ps, 1,058 to 19,238 ns at 909 ps, 20,000 core cycles) at TT, split by
``make power-plan`` (run power_plan_17). The block's power is sign-off's
figure less the drop adder, which sign-off puts on each SRAM for the IR drop
and which is not the block's. Every figure is an estimate, as it rests on the
SRAM's typical-only view.

.. list-table:: Power on the workload window, TT
   :header-rows: 1

   * - Configuration
     - Clock
     - Registers
     - Combinational
     - Logic
     - SRAM view
     - Block
     - Drop adder
     - Sign-off's figure
   * - ``rsu_1200``, 833 ps
     - 8.69 mW
     - 11.12 mW
     - 4.62 mW
     - 24.43 mW
     - 18.54 mW
     - **42.97 mW** (goal 44.0)
     - 26.4 mW
     - 69.37 mW
   * - ``rsu``, 909 ps
     - 7.98 mW
     - 10.25 mW
     - 4.27 mW
     - 22.50 mW
     - 17.23 mW
     - **39.73 mW** (goal 40.5)
     - 24.0 mW
     - 63.73 mW
   * - ``rsu_compact``, 909 ps
     - 6.35 mW
     - 10.18 mW
     - 4.25 mW
     - 20.78 mW
     - 17.24 mW
     - **38.02 mW** (goal 40.5)
     - 24.0 mW
     - 62.02 mW

The clock column holds the clock network (347 cells in the release, 271 in
the derivative) and each unit's clock gates and register clock pins. 78.0%
of the 14,881 registers sit behind a clock gate, and all 16 SRAM clock pins
are gated by their own bank's enable. The SRAM port gating of release 1.3
took the SRAM views from 52.81 to 18.56 mW at 833 ps (runs/power_plan_13.rst).
The RTL's enables and the workload run are unchanged since, so its port edge
counts still hold: 444.7 to 456.1 write and 222.2 to 228.8 read edges per
1,000 core cycles at 833 ps.

Block power passes its goals by 1.03 mW at 1.2 GHz and 0.77 mW at 1.1 GHz.
Against release 1.6 (42.08 and 38.91 mW on the layout of 1.3), the release
draws 0.89 and 0.82 mW more: 0.77 and 0.71 mW in the clock column and 0.22
and 0.20 mW in the registers, which hold 128 more flops, the ungated old
flags. The
clock's rise comes with the new tree and was not pursued, since both goals
pass.
