Ray sorting unit: interface specification
=========================================

The ray sorting unit (``rsu``) takes up to four ray or hit records per
``core_clk`` cycle, computes a coherence key for each, and collects records of
equal key hash into bins held in SRAM. Full bins, and partial bins that have
waited past a programmed age, leave as packets of up to 16 entries. This
document gives everything that is visible at the ports and registers. The
microarchitecture and its pipeline are in the plan.

Ports
-----

All ports are synchronous to ``core_clk`` unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     - 
     - core clock, 909 ps
   * - core_rst_n
     - in
     - 1
     - async
     - core domain reset, active low
   * - rec_valid
     - in
     - 1
     - core_clk
     - record beat valid
   * - rec_ready
     - out
     - 1
     - core_clk
     - record beat accepted when high with rec_valid
   * - rec_data
     - in
     - 512
     - core_clk
     - four lanes, lane l in bits [128l+127:128l]
   * - pkt_valid
     - out
     - 1
     - core_clk
     - packet beat valid
   * - pkt_ready
     - in
     - 1
     - core_clk
     - packet beat taken when high with pkt_valid
   * - pkt_data
     - out
     - 128
     - core_clk
     - four entries, entry 0 in [31:0]
   * - pkt_header
     - out
     - 16
     - core_clk
     - packet header, stable over all beats of a packet
   * - pkt_last
     - out
     - 1
     - core_clk
     - last beat of a packet
   * - ring_clk
     - in
     - 1
     - 
     - configuration ring clock, 5 ns, asynchronous to core_clk
   * - ring_rst_n
     - in
     - 1
     - async
     - ring domain reset, active low
   * - ring_in_valid, ring_in_sof, ring_in_data
     - in
     - 1, 1, 32
     - ring_clk
     - ring input beat
   * - ring_out_valid, ring_out_sof, ring_out_data
     - out
     - 1, 1, 32
     - ring_clk
     - ring output beat
   * - scan_en
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     - 
     - test mode, 0 in functional mode
   * - scan_in
     - in
     - 8
     - 
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - 
     - scan chain outputs

When ``pkt_valid`` is low, ``pkt_data``, ``pkt_header`` and ``pkt_last`` are
zero. When ``ring_out_valid`` is low, ``ring_out_sof`` and ``ring_out_data``
are zero.

Chains 0 to 6 hold ``core_clk`` flops and chain 7 holds the ``ring_clk`` flops.
In the RTL the scan inputs are unread and the scan outputs are tied low; the
chains are stitched after placement.

Record input
------------

A record beat is taken on a rising edge of ``core_clk`` at which both
``rec_valid`` and ``rec_ready`` are high. All four lanes are taken together.
A lane whose valid bit is clear carries nothing, so a beat may hold zero to four
records. ``rec_data`` is ignored when the beat is not taken.

Lane layout (bits of one 128-bit lane):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 127
     - valid
     - the lane holds a record
   * - 126
     - type
     - 0 ray, 1 hit
   * - 125
     - sign_x
     - direction sign bit, x
   * - 124
     - sign_y
     - direction sign bit, y
   * - 123
     - sign_z
     - direction sign bit, z
   * - 122:120
     - 
     - ignored
   * - 119:96
     - ray_id
     - 24-bit ray ID, for rays and hits
   * - 95:0
     - origin
     - ray: FP32 origin, x in 31:0, y in 63:32, z in 95:64
   * - 15:0
     - shader_key
     - hit: 16-bit shader key (bits 95:16 ignored)

For a hit the sign bits and bits 95:16 are ignored.

Key, hash and bin
-----------------

Grid cell
~~~~~~~~~

Each axis a of the scene spans [-2^E_a, 2^E_a) in 256 cells, where E_a is the
signed 8-bit exponent in the EXPONENT register. The cell index of an origin
coordinate x is

   cell = clamp(floor(x * 2^(7 - E_a)) + 128, 0, 255)

evaluated exactly, with these cases for the FP32 encoding (biased exponent e,
fraction m):

.. list-table::
   :header-rows: 1

   * - Input
     - Cell
   * - e = 0 (+0, -0 and every denormal)
     - 128, as +0
   * - e = 255, m = 0, positive (+infinity)
     - 255
   * - e = 255, m = 0, negative (-infinity)
     - 0
   * - e = 255, m != 0 (NaN, either sign)
     - 0
   * - any other value
     - the formula

Worked values for E = 4: x = -0.0 gives 128, x = -0.125 gives 127,
x = -16.0 gives 0, x = 15.99 gives 255, x = 16.0 gives 255 by the clamp.

Key
~~~

For a ray the three cell indices cx, cy and cz are interleaved in Morton order
and the octant is placed on top, giving a 27-bit key:

- key[3i] = cx[i], key[3i+1] = cy[i], key[3i+2] = cz[i], for i = 0 to 7
- key[26] = sign_x, key[25] = sign_y, key[24] = sign_z

For a hit the key is the shader key, zero-extended to 27 bits.

Hash
~~~~

The hash input is the 32-bit value h = {4'b0, type, key[26:0]}. The hash is

   p = (h * 0x9E3779B1) mod 2^32

The constant is odd, so the multiply is a bijection on 32-bit values. Its
canonic signed-digit form has 11 non-zero digits:

   +2^31 +2^29 -2^25 +2^22 -2^19 -2^15 -2^11 +2^9 -2^6 -2^4 +2^0

Fields of p:

.. list-table::
   :header-rows: 1

   * - Bits of p
     - Use
   * - 31:29
     - bank (0 to 7)
   * - 28:26
     - bin bits 2:0
   * - 25
     - bin bit 3 when split_types is clear
   * - 24:17
     - key check, 8 bits

Bin bit 3 is the record type when ``split_types`` is set (its reset value), so
rays use bins 0 to 7 and hits bins 8 to 15. When ``split_types`` is clear it is
p[25], and a bin can take either type. The value of ``split_types`` used for a
record is the one in force on the edge at which the record is accepted.

Entry
~~~~~

Each record becomes a 32-bit entry: the ray ID in bits 23:0 and the key check
in bits 31:24.

Bins
----

Each of the eight banks holds 16 bins of up to 16 entries. A bin fills in
allocation order, and its packet lists the entries in that order. The first
entry of a fill sets the bin's type. Every later record is compared with it.

- With ``split_types`` set, the type is part of the bin number, so the compare
  fails only for a fill left from before the apply that set ``split_types``.
  That fill is closed as with ``split_types`` clear.
- With ``split_types`` clear, a record of the other type closes the bin. The
  record waits at the head of its FIFO until the closed bin has been claimed,
  then opens the next fill as its first entry.

A bin is offered to the drain when it is full (16 entries), closed, or aged.
It is aged when it is not empty and its first entry has waited at least
AGE_LIMIT epochs of 16 cycles (AGE_LIMIT = 0 disables ageing), or when a flush
has marked it. The age is checked once an epoch, so a bin leaves between
AGE_LIMIT and AGE_LIMIT + 1 epochs after its first entry, plus the drain's
queueing time.

Every accepted record leaves in exactly one packet, unless a core reset
discards it (see Resets).

Packet output
-------------

A packet of n entries (1 to 16) takes ceil(n/4) beats. A beat is taken at a
rising edge of ``core_clk`` at which both ``pkt_valid`` and ``pkt_ready`` are
high. Entry 4k + j of the packet is in beat k, bits [32j+31:32j]. Entry slots
past n in the last beat are zero. ``pkt_last`` is high on the last beat only.
Once ``pkt_valid`` is high it stays high, with data and header unchanged,
until the beat is taken.

Header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15
     - type
     - type of every entry in the packet (0 ray, 1 hit)
   * - 14:12
     - bank
     - bank of the bin
   * - 11:8
     - bin
     - bin within the bank
   * - 7:4
     - count
     - number of entries minus one
   * - 3
     - partial
     - set when the packet holds fewer than 16 entries
   * - 2:0
     - 
     - zero

Packets leave in the order in which the drain claimed their bins. Between
packets of different bins no order is promised.

Configuration ring
------------------

The ring is a chain of 32-bit registers clocked by ``ring_clk``. A frame is two
beats on consecutive cycles: a header beat (``ring_in_valid`` and
``ring_in_sof`` high) and a data beat (``ring_in_valid`` high, ``ring_in_sof``
low). ``ring_in_sof`` and ``ring_in_data`` are ignored while ``ring_in_valid``
is low. The ring has no back-pressure.

Header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:30
     - op
     - 01 write, 10 read, 00 and 11 no operation
   * - 29:24
     - 
     - passed through unchanged
   * - 23:16
     - hop
     - hop count
   * - 15:8
     - 
     - passed through unchanged
   * - 7:0
     - address
     - register address

A beat sampled on ``ring_in_*`` at edge k is on ``ring_out_*`` from edge k+1,
so the next node samples it at edge k+2. The node decrements the hop count
(modulo 256) of every header beat it passes. A header that arrives with hop 0
and a write or read op addresses this node. For a write, the data beat is
written to the register. For a read, the node replaces the data beat with the
register's value. A header with hop 0 that is not followed by a data beat in
the next cycle (``ring_in_valid`` low, or ``ring_in_sof`` high) has its
operation dropped, and the header beat passes on with its hop count
decremented. A data beat that does not follow a header passes unchanged.

Registers
~~~~~~~~~

All registers are in the ring domain. Unlisted addresses read as zero and
ignore writes. Unlisted bits read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x52535501
     - block identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x00000001
     - bit 0 split_types
   * - 0x02
     - EXPONENT
     - RW
     - 0x00080808
     - 7:0 E_x, 15:8 E_y, 23:16 E_z, each signed
   * - 0x03
     - AGE_LIMIT
     - RW
     - 0x0000007F
     - 6:0 age limit in epochs, 0 disables ageing
   * - 0x04
     - COMMAND
     - WO, reads 0
     - 
     - bit 0 apply, bit 1 flush, bit 2 snapshot
   * - 0x05
     - STATUS
     - RO
     - 0x00000000
     - bit 0 transfer busy, bit 1 transfer pending, bit 2 snapshot busy,
       bit 3 snapshot pending, bit 4 snapshot done
   * - 0x10
     - RECORDS
     - RO
     - 0
     - records accepted
   * - 0x11
     - RAYS
     - RO
     - 0
     - rays accepted
   * - 0x12
     - HITS
     - RO
     - 0
     - hits accepted
   * - 0x13
     - FULL_PACKETS
     - RO
     - 0
     - packets of 16 entries sent
   * - 0x14
     - PARTIAL_PACKETS
     - RO
     - 0
     - packets of 1 to 15 entries sent
   * - 0x15
     - ENTRIES_OUT
     - RO
     - 0
     - entries sent
   * - 0x16
     - HOLD_CYCLES
     - RO
     - 0
     - cycles with the front-end hold asserted
   * - 0x17
     - STALL_CYCLES
     - RO
     - 0
     - cycles with pkt_valid high and pkt_ready low

CONTROL, EXPONENT and AGE_LIMIT are shadow registers. Writing them changes
nothing in the core until an apply. Their reset values match the core's reset
configuration.

The counters are 32 bits wide and wrap. They count in the core domain and are
read through a snapshot: the counter registers at 0x10 to 0x17 hold the values
of the last completed snapshot, all taken on one ``core_clk`` edge. The
increments reach the counters through different pipelines, so in one snapshot
HOLD_CYCLES includes one ``core_clk`` cycle more recent than the other
counters. A packet is counted on its last beat, and entries on each beat.

Commands
~~~~~~~~

A write to COMMAND starts the operations whose bits are set.

- apply copies CONTROL, EXPONENT and AGE_LIMIT to the core.
- flush closes the record input (``rec_ready`` low) until every accepted
  record has been allocated to its bin, then marks every non-empty bin aged,
  and reopens the input. A flush does not wait for the packets to leave.
- snapshot copies all counters from the core to the counter registers.

Apply and flush share one transfer to the core. A transfer carries the shadow
values as they were when it started, with an apply flag and a flush flag.
STATUS bit 0 is high from the COMMAND write until the transfer handshake is
idle again, six ``ring_clk`` cycles (30 ns) for one transfer while the core is
out of reset. An apply or flush written while a transfer is busy is remembered
(STATUS bit 1) and sent, with the shadow values at that time, as soon as the
handshake is idle. Several such commands merge into one transfer. Bit 1 is also
set while a command waits for the acknowledge that the core holds in and after
its reset. A snapshot written while a snapshot is busy is remembered in the
same way (STATUS bits 2 and 3). STATUS bit 4 is set on the edge at which the
counter registers take the snapshot, and cleared by the next snapshot command.
Bit 2 stays high until the handshake is idle. Apply, flush and snapshot never
cancel each other.

Configuration in the core changes on one ``core_clk`` edge. Each record uses
the exponents and the ``split_types`` value in force on the edge at which it is
accepted, however long it is then held in the front end. Records accepted
before the COMMAND write therefore use the old values, and records accepted
after STATUS bit 0 reads back as 0 use the new ones. The age limit is used by
the age check from the same edge.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - core_clk
     - ring_clk
   * - func
     - 0
     - 0
     - 0.909 ns
     - 5.0 ns
   * - shift
     - 1 while shifting, 0 for capture
     - 1
     - 10 ns
     - 10 ns

``core_clk`` and ``ring_clk`` are asynchronous. The only paths between them are
the two handshakes of the ring unit, each made of a request, an acknowledge and
held data.

In shift mode ``scan_en`` must settle at every scan flop and clock gate between
the last shift edge and capture, and back. It is timed as an input of both
clocks with the budget of the core inputs (at most 365 ps after the clock
edge, held to the edge), and changes only between edges of the other clock.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted at any
time, alone or together. At power-up both pins fall together, since a core
released while the ring is not yet reset can take a transfer from it. Each is
synchronised to its own clock, on assertion and on release, so every output
changes only after an edge of its own clock. While ``test_mode`` is high both
resets are ignored.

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

Handshakes that complete on the first three ``core_clk`` edges after
``core_rst_n`` falls are normal transfers. From the fourth edge on, no record
is accepted and no beat is offered. Beats of ``ring_in_*`` sampled from the
third ``ring_clk`` edge after ``ring_rst_n`` falls are ignored.

A core reset alone:

- discards every record in the block, in flight or in a bin, and every packet
  not yet sent; a packet cut by the reset ends without ``pkt_last``, and the
  receiver discards it;
- returns the core configuration to its reset values (those of the table
  above), whatever the ring's shadows hold, and clears the counters;
- returns the core half of both handshakes to idle. A request that is already
  high when the core leaves reset is acknowledged, so the ring never waits for
  ever, but it is not carried out: an apply or flush cut by a core reset is
  lost, and the core keeps its reset configuration until the next apply. Only a
  request that rises after the release is carried out. An apply or flush
  written less than four ``ring_clk`` cycles after ``core_rst_n`` falls is
  either lost or carried out after the release, and one written later is
  carried out after the release. The core holds both acknowledges high during
  reset and for 12 ``core_clk`` cycles after the release, which covers a ring
  reset that acts up to 15 ns after the pins fall. This keeps the core from
  taking a transfer from a ring that has not yet been reset at power up.
- completes a snapshot that it cuts with the counts from before the reset:
  those of the edge at which the core took the snapshot or, if it had not yet
  taken it, those the counters held when they were cleared, at the fourth
  ``core_clk`` edge after ``core_rst_n`` falls. A snapshot written up to three
  ``ring_clk`` cycles after that edge can also complete with these counts. One
  written later waits for the acknowledge to fall after the release (STATUS bits
  2 and 3) and gives counts from after the reset.

A ring reset alone:

- returns the shadows and STATUS to their reset values and clears the counter
  registers and pending commands;
- leaves the core running on its current configuration. A transfer or snapshot
  in progress is abandoned. The core returns its half to idle when it sees the
  request fall, and the ring starts no new transfer until it has seen the
  acknowledge low.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Several records for one bin in one cycle
     - allocated one a cycle, lanes in round-robin order; the order between
       lanes is free, also across beats; the order within one lane is kept
   * - A claim and an allocation to the same bin in one cycle
     - the claim wins; the record is allocated to slot 0 of the next fill in a
       later cycle
   * - A record of the other type (split_types clear)
     - the bin is closed and offered; the record opens the next fill
   * - A claim and the age check or a flush mark on the same bin
     - both act on the state after the claim, so an emptied bin is not marked
   * - Two read channels
     - never claim the same bank at once; which channel takes which bin is
       free
   * - Flush during traffic
     - records accepted before the flush's core edge are all in bins before
       the mark; records in flight drain while the input is closed
   * - Flush during a flush
     - merged into the flush in progress
   * - Apply during traffic
     - see Commands; each record uses the configuration of its acceptance
       edge
   * - Counter increment during a snapshot
     - the snapshot takes all counters on one edge
   * - Shadow write during a transfer
     - the transfer keeps the values it started with
   * - Reset of one domain
     - see Resets

Rates
-----

- Input: up to four records a cycle. The record input is held off when a
  lane's entry has no free place in its bank's FIFO, and during a flush.
- Output: up to four entries a cycle, so the block sustains at least 3.5
  records a cycle on uniformly spread keys with the FIFO depth of 4.
- Same-bin burst: records for one bin are allocated one a cycle within a fill.
  At each fill boundary the next record waits for the claim, so a burst to one
  bin takes 19 cycles for each 16 records when a read channel is free. The bin
  is offered from the edge after its 16th allocation, claimed one edge later,
  and the claim takes effect one edge after that.
- Latency: a record is allocated and written to its bin at most 11 cycles after
  its acceptance when its bank has no other work. A bin filled by a record
  accepted at edge a sends its first beat at edge a + 23 at the latest, with the
  output idle and ``pkt_ready`` high.

Bank contention is left out of the 11-cycle latency. A record counts only when
the following hold, as seen at the ports and at the SRAM ports (which the
SRAM's simulation model shows to the testbench):

- every record accepted before it for the same bank has been written, and no
  other lane of its beat goes to that bank
- its bin holds fewer than 16 entries and none of the other type (a bin is
  empty again from the first read of its read-out)
- ``rec_ready`` stays high from its acceptance to its write
- no record accepted after it for the same bank is written before it

A record queued behind others in a bank's FIFOs therefore does not count. The
claim of its own bin can still hold a counted record for one cycle, within the
limit.
