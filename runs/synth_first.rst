First synthesis of the full design
==================================

This is the first synthesis of ``rsu`` with all units in place: the input
unit, four key lanes, eight banks with their register files, the drain and the
ring unit. We synthesized the RTL of the working tree at the SS corner (0.63 V,
100 C) with the LVT, RVT and SLVT views, the approved cell list and the
functional-mode constraints, then counted cells by unit and proved the netlist
equal to the RTL.

Commands::

   make synth          # flat netlist, timing and register reports
   make synth-units    # second run with the units kept apart, for the counts
   make equiv          # netlist against the RTL

The make targets are described in ``tools/README.rst``. Each synthesis run
takes about 12 s of CPU on four threads and 0.6 GB.

Cells by unit
-------------

The flat netlist names only its registers by unit, so the counts come from the
second run, which keeps the five unit modules apart. That run has 49,352 cells,
2.7% more than the flat netlist (48,072), since no logic is shared across the
unit borders. Slack is the worst setup slack of the unit's registers in the
flat netlist.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells each
     - Flip-flops each
     - Clock gates each
     - Area each (um2)
     - Worst slack (ps)
   * - rsu_input
     - 1
     - 1,098
     - 515
     - 4
     - 178.9
     - +39.6
   * - rsu_key_lane
     - 4
     - 2,217 to 2,236
     - 473
     - 6
     - 280.0 to 280.7
     - -42.7
   * - rsu_bank
     - 8
     - 3,855
     - 1,105
     - 34
     - 816.6 (275.2 SRAM)
     - -154.5
   * - rsu_drain
     - 1
     - 5,536
     - 2,372
     - 33
     - 958.7
     - -96.3
   * - rsu_ring
     - 1
     - 2,707
     - 989
     - 5
     - 417.7
     - -92.6
   * - top level
     - 1
     - 255
     - 20
     - 0
     - 24.7
     - +468.5
   * - total
     -
     - 49,352
     - 14,628
     - 338
     - 9,234.1
     - -154.5

The design is close to the planned 50,000 cells and well under the ceiling of
100,000. The eight register files take 2,201 um2 of the 9,172 um2 of the flat
netlist.

Timing
------

Synthesis gives two figures, and they disagree:

- The layout estimate (placed wires, buffers at the ports, ideal clocks) meets
  909 ps with 1 ps to spare.
- The netlist timed with wires by fan-out alone, before any repair, has a worst
  slack of -154.5 ps and a total of -38.3 ns. 21 register groups miss.

The groups that miss by more than 50 ps in the netlist timing:

.. list-table::
   :header-rows: 1

   * - Registers
     - Slack (ps)
   * - g_bank[*].u_bank.candidate_onehot
     - -154.5
   * - g_bank[*].u_bank.search_pointer
     - -153.3
   * - g_bank[*].u_bank.age_difference
     - -115.2
   * - u_drain.channel_wait
     - -96.3
   * - u_ring.u_core.counter
     - -92.6
   * - g_bank[*].u_bank.candidate_bin
     - -85.4
   * - u_drain.buffer_busy
     - -84.5
   * - g_bank[*].u_bank.priority_lane
     - -83.5
   * - u_drain.buffer_ready
     - -66.5
   * - u_drain.channel_next_buffer
     - -53.4

The bank's candidate search (the rotating pointer over 16 bins) and the 32-bit
counters of the ring unit are the deepest logic. The latest path of the layout
estimate runs from a lane FIFO's read pointer (fan-out 41) to the enable of a
bin's stamp clock gate. Port paths have margin: rec_ready +153.7 ps, pkt_data
+197.1 ps and ring_out_data +2,469.9 ps against their budgets.

Key lane
--------

We synthesized the key lane alone before the other units existed, with port
delays of our own (150 ps in, 400 ps out). In the full design its stages keep
the same order, with K4 the worst.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Alone (ps)
     - In the full design (ps)
   * - K1
     - u_cell_*.k1_distance
     - +117.5
     - +110.9
   * - K2
     - k2_key
     - +285.1
     - +193.9
   * - K3
     - u_hash.row_*
     - +112.5
     - +53.2
   * - K4
     - k4_product
     - +67.5
     - -42.7
   * - crossbar
     - credit_ok, main_slot
     - +177.5, +400.5
     - +96.4, +601.8

The K4 path is the final carry-propagate add of the hash, from the K3 rows to
the product bits.

Cause and fix
-------------

The first run reported a slack of -3,853 ps at the register files' write mask
and -34 ps at pkt_data. Two settings of the synthesis script were the cause.

- Wide fan-out nets were left unbuffered for layout, so one register that
  drives 64 mask pins showed a delay of several nanoseconds. Buffer trees are
  now built in synthesis for nets with 16 register or macro loads and more.
- The estimate moved port delays by the depth of the clock tree (166 ps), so
  outputs lost and inputs gained that time. The port budgets count from the
  mean clock arrival at the registers, so synthesis now takes the clocks as
  ideal.

A timer check of the constraints then showed ``core_rst_n`` and ``ring_rst_n``
without an input delay and the first stages of both reset synchronisers
unconstrained, because a maximum delay from a port without a delay starts no
path. Each reset now has an input delay of 0 under its bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the fix
   * - Layout estimate
     - -34 ps (pkt_data)
     - +1 ps
   * - Netlist worst slack
     - -3,853 ps (write mask)
     - -154.5 ps
   * - Unconstrained endpoints in the timer
     - 2
     - 0

Equivalence
-----------

The netlist was proved equal to the RTL in 9 s, with the eight register files
compared at their pins. The proof leaves registers free to pair, and the
stricter claim of one register for each RTL register did not conclude (some
registers have no partner, such as buffer-tree copies). The sign-off RTL check
pairs registers by name and was not run.

Not checked
-----------

- Shift mode was not synthesized. In the open timer 6,708 registers behind
  clock gates are untimed in shift mode, because a gate whose test enable is
  held at 1 passes no clock edge there. Sign-off times them.
- Hold was not looked at. Before repair the input and ring input registers
  miss hold by 21 ps at their ports.
- The early sign-off run of the constraints, since the project's sign-off
  file does not exist yet.
- Synthesis warns that 112 FIFO slot clock gates see an unknown value from the
  hold register of the input unit in a simulation from power-up before reset.
  This matters only for a four-state gate simulation that starts without
  reset.
- The RTL was still changing while these runs were made, so the figures move
  by a few percent from run to run.
