Design review
=============

The plan was read against the requirements before any design work, by readers
who had no part in it, in three passes: ordinary operation, limits and mode
changes, and the budgets. A second reading of the plan followed later. Each
finding that held is listed with its failing case, the fix now in the
specification or plan, and the bench run or flow step that covers it. Bench
runs are named by their plusarg (``test=NAME``).

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A claim and a new fill meet on one SRAM word. A record waiting at a
       full bin, or a second record for a one-entry aged bin near its claim,
       is written to word 8b while that word must still be read.
     - The claim's reset wins in its cycle and no head for the bin is served.
       Word w is read at claim+1+w and written again no earlier than
       claim+2+2w.
     - test=claim_race; the SRAM wrapper's same-word assertion; the
       scoreboard in every run
   * - R2
     - high
     - With split_types clear, a record of the other type waits for ever at a
       bin that is neither full nor aged, and the input stops.
     - A type change closes the bin, and closed bins are offered like full
       ones.
     - test=split_types (age limits 0, 1 and 127, bounded exit time)
   * - R3
     - medium
     - Handshakes complete for several edges after core_rst_n asserts, and a
       packet is cut without pkt_last.
     - Reset is synchronised on assertion too (second review, case 3), and
       rec_ready and pkt_valid are gated by a registered enable that falls
       before any unit is reset. A cut packet ends without pkt_last and is
       discarded by the receiver.
     - test=reset_core (assertion at each phase of a transfer)
   * - R4
     - medium
     - Changing split_types during traffic mixes types in one packet.
     - The first entry of each fill sets the bin's type, later records are
       compared in both settings, and the header takes the bin's type.
     - test=split_types (apply in both directions with bins part filled)
   * - R5
     - low
     - -0.0 and negative values on a cell bound land one cell low.
     - Exact floor with an increment for negative values with shifted-out
       bits; -0.0 and denormals read as +0.
     - test=fp_special; the model's key vectors
   * - R6
     - medium
     - The age check or a flush marks a bin in the cycle its claim empties it,
       so an empty bin is offered and a zero-entry packet leaves.
     - Both act on the state after the claim.
     - test=claim_race (check aligned with a claim); candidate and packet-size
       assertions in the RTL
   * - R7
     - medium
     - Strict alternation of the read channels at the output holds a packet
       for ever under light traffic.
     - Packets leave in claim order from a queue of channel numbers.
     - test=flush (one record per bin, then a flush)
   * - R8
     - medium
     - A flush misses records that are accepted but not yet in a bin.
     - The flush closes the input until every accepted record is allocated,
       then marks the bins.
     - test=flush (pkt_ready low, flush, release with age limit 0)
   * - R9
     - low
     - A same-bin burst pauses at each fill boundary, so "without a stall"
       holds only within a fill.
     - The boundary rate is specified: 19 cycles for 16 records with a free
       read channel. The offer is registered, so the bin is offered from the
       edge after its 16th allocation rather than in that cycle.
     - test=claim_race (FIGURE burst_cycles_per_16); the throughput model
   * - R10
     - medium-high
     - Narrow gaps between macros leave rows without tap cells.
     - At least 18 um of rows between neighbouring macros.
     - the early sign-off run on the placed DEF; the floorplan check
   * - R11
     - medium
     - Clocking the macros early breaks the 80 ps skew.
     - Any advance stays inside the 80 ps, and the rest of the macro hold is
       met by buffers near the pins.
     - the clock script over all sinks at SS and FF (after the clock tree)
   * - R12
     - medium
     - The FIFO depth step was undercounted.
     - Only control state is reset. The step is measured by synthesis.
     - synthesis cell report per unit; the model at depths 2 to 6
   * - R13
     - low
     - Output registers cannot drive the pins directly.
     - Every switching port gets a buffer.
     - sign-off electrical group on the routed layout

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A flush during full-rate traffic drives the hold, which freezes the
       records it waits for, so the input never reopens.
     - The flush has its own close flag, which blocks acceptance but not the
       hold, so the key lanes drain.
     - test=flush (flush during full-rate traffic)
   * - S2
     - high
     - An apply sent while the previous transfer is still in its handshake is
       lost, and a reset can let the core copy shadows while they change.
     - The transfer register changes only while the handshake is idle.
       Commands received while busy are remembered and sent with the latest
       shadows.
     - test=ring (apply, write, apply in consecutive frames);
       test=reset_both (core reset in each cycle of a transfer)
   * - S3
     - medium
     - With an asynchronously asserted gate, rec_ready and pkt_valid fall at
       any time, inside the neighbours' setup window.
     - Both resets are synchronised on assertion as well as release, and the
       outputs change only after an edge of their clock.
     - test=reset_core; the crossing check
   * - S4
     - medium
     - Choosing the FIFO depth to reach a cell count pads the design or
       misses the throughput limit.
     - The depth stays at 4 unless a measured area, timing or throughput need
       moves it, and the model must meet the limit at the chosen depth.
     - synthesis cell report; the throughput model; test=workload

Findings for the 1.2 GHz grade
------------------------------

The plan for the 1.2 GHz grade, one layout closed at 833 ps and signed off at
both grades, was read against its budgets before the closing runs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - ``make eco`` patches whatever base the build folder rebuilt. After a
       tool or kit change the rebuilt base differs from the database that
       was released, and the patch lands on the wrong database without a
       word.
     - The release records the SHA-256 of its final DEF and GDS in runs/;
       ``make eco`` refuses a base whose DEF differs.
     - scripts/base_checksum.py in ``make eco``; the changed-base case of
       ``make eco-cases`` (CI)
   * - G2
     - high
     - At 833 ps the port paths keep their budgets in picoseconds. rec_ready
       used 372 of its 353 ps from the mean arrival on the 1.1 layout, and a
       registered rec_ready would fall one edge late after core_rst_n falls.
     - Close the port paths by repair at 833 ps; if the output_enable net
       still limits rec_ready, duplicate that flop, one copy an edge, never
       register rec_ready. The insertion is counted once, as the port delays
       count from the mean arrival.
     - ``make plan-classes`` on the 1.1 and 1.2 layouts (flow/closure.rst);
       sign-off slack at both grades; test=reset_core
   * - G3
     - medium
     - A configuration that includes a settings file which itself includes
       the 1.1 limits carries two core_clk periods, and the first binds: a
       1.2 GHz run is then timed at 909 ps.
     - Each top configuration includes exactly one limit file and the shared
       settings file, which includes none. The period comes from the grade's
       design file, which is written from the grade's limits; the
       constraints read it there, reset bound included.
     - sign-off's sdc check and period goal in rsu_1200; ``make grade-cases``
       (CI)
   * - G4
     - medium
     - Under [frozen] nothing can be resized, moved or skewed after the
       release, so the trial ECO's spare gates must fit in the slack left on
       the paths they patch.
     - The closure keeps at least 15 ps on rec_ready and bank_pointer[2]'s D,
       and the trial's spares are chosen on the 1.2 layout.
     - ``make eco-signoff ECO=trial`` against the 1.2 release
   * - G5
     - medium
     - The bench's figure differs between the two periods (3,625 and 3,593
       records per 1,000 cycles) and could be read as a design effect.
     - The cause is measured: the bench's workload at several seeds and both
       periods, against the cycle model's rate.
     - ``make bench-seeds`` (runs/bench_periods.rst)
   * - G6
     - low
     - The SRAM's drop adder of 3.3 mW sits on top of the view's own power,
       which already follows the period, so the IR drop is judged at about
       9 to 10 mW a macro.
     - The limits stay as locked; the drop must close under them, and the
       power is reported in three parts: logic, the view's own SRAM power,
       the adder, which is not the block's power.
     - sign-off's ir check at both grades; power table in doc/plan.rst,
       section Power on the workload

Findings for the power recovery
-------------------------------

The plan for release 1.3, which gates each SRAM port's clock, was read
against the released RTL, tree stage and constraints and against both grades'
limits before the RTL was changed. Power is judged on the workload window
(from the bench's workload_start_ns to workload_end_ns) at TT.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - The released tree stage took rclk and wclk off the clock before the
       tree. With gates in front of the pins, each gate's output would then
       have no load, the leaf-copying step would find no leaf net and delete
       the gate, and the macros would hang ungated on one buffer again. The
       bench would still pass.
     - The stage takes the macro gates' clock pins off instead, leaves the
       gates out of leaf copying and hangs them beside their macro, aimed at
       the flops' mean less the advance and the gate's delay.
     - ``make macro-clock-check`` on the routed netlist (own checks of
       ``make signoff``) and on the placed netlist (CI), seen to fail on the
       1.2 layout; block_power_mw in sign-off
   * - P2
     - high
     - The clock-gate wrapper's ICGx1 gives about 400 ps of transition into
       the macro's 25 fF clock pin at SS, against 70 ps, and lands the pin
       over the 350 ps insertion cap.
     - The macro gates are ICGx8DC (LVT) in a wrapper of their own,
       rsu_macro_clock_gate. The gate's delay is counted in the skew over
       every sink.
     - ``make clock-report`` (insertion, skew with gate pins, clock-path
       transition at every corner); hold at the macro data pins at FF in
       sign-off's slack check
   * - P3
     - medium
     - Power over the whole bench run counts a long tail of flush, directed
       records and ring traffic with few SRAM accesses, so with gated ports
       the figure reads low and overstates the saving.
     - Both grades' limits give [power] the workload window.
     - sign-off's power check, whose note names the window counted
   * - P4
     - low
     - A gate held open changes no port, so the bench cannot see it, and a
       power goal with several milliwatts of room would pass a bank whose
       two gates are held open.
     - The goals are set from the window's estimate (44.0 mW at 1.2 GHz,
       40.5 mW at 1.1 GHz). Assertions in rsu_sram require each port's clock
       to be high in a cycle exactly when its enable was high at the cycle's
       rising edge, outside shift.
     - block_power_mw in both grades; ``make gating-cases`` (CI): the locked
       bench fails on a gate held open and on one held closed

Findings for the compact derivative
-----------------------------------

The plan for release 1.4, the derivative ``rsu_compact`` on an outline 10%
smaller and signed off at 1.1 GHz only, was read against the release 1.3
layout, the floorplan script and check, the spare stage and the locked limits
before any layout work.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - high
     - The release's netlist needs a 17,752 um2 core to start at 52%. The
       largest core within 17,360 um2 of die is 15,900 um2, a 58% start, and
       the floorplan check, run at 52% within 1 point, fails on it.
     - The derivative's outline is its own target (378 rows) and replaces the
       52% start for it alone. The floorplan check runs on each layout with
       that layout's outline and start.
     - ``check-floorplan`` on both layouts and ``make floorplan-cases`` (CI),
       where each check refuses the other layout; die_area_um2 in
       rsu_compact
   * - D2
     - high
     - Free rows fall by 13.2% (14,266 to 12,378 um2). With bank 3's column at
       80% of the width the west band loses 7.3 of the 8.9 um and fills to
       about 93% with the release's routed cells. The abutted macro pairs
       considered as a fallback add only about 570 um2, and an east-facing
       macro cannot meet the M5 pin phase on the site grid.
     - Synthesis and repair at 909 ps, not 833 ps. The columns are placed so
       that both bands lose width in proportion to their release content. No
       abutted pairs. A placement and global route on the 378-row outline
       comes before any closure work.
     - The feasibility run record: density by band, overflow, congestion
       map and setup at SS
   * - D3
     - medium
     - The channel is 34.82 um against 40.78 um, 14.6% fewer horizontal
       tracks, and the release's global route already reaches 93% there,
       which scales to about 110%.
     - A layer plan for the lane broadcast over the macro rows on M5 to M7,
       and the channel's overflow as a pass bar of the feasibility run.
     - The feasibility run's congestion map and the router's tightest area;
       routing in sign-off
   * - D4
     - medium
     - Spares are fixed and clocked before placement, so a ring area taken
       from the ring unit's placed cells does not exist yet. The same rule on
       the release would move clusters 30 and 31 to core_clk and change its
       DEF, so its checksums would fail.
     - The derivative's ring area comes from the floorplan's keep-outs (east
       of bank 3, north of the channel) before placement. The release keeps
       its fixed area.
     - The derivative's spare stage log (four ring_clk flops) and cell audit;
       the release checksums in ``make signoff``
   * - D5
     - medium
     - The plan keeps hold at FF at +9.3 ps or more, but the 1.1 GHz limits
       ask only for zero slack, so a layout at +1 ps would sign off.
     - rsu_compact has the goal hold_slack_ns at least 0.0093.
     - goals in sign-off of rsu_compact
