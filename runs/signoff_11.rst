Release 1.1 sign-off: SIGNOFF PASS
==================================

The 1.1 layout (commit fcccd16: spare cells, the 70 ps clock-path transition
limit, the tree bound at 25 ps and setup repair at 40 ps) was given to
``signoff run signoff/rsu.toml -j 8 --record``, which renewed
runs/signoff.csv, and then to ``make own-checks``, ``make worst-paths`` and
``make handoff`` on the same layout. The sign-off run took 19.2 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 257 s
   PASS  electrical   13 of 13 items passed, 255 s
   PASS  ir           2 of 2 items passed, 741 s
   PASS  mutants      2 of 2 items passed, 739 s
         note: survivor 102 (control): rtl/rsu_drain.sv:99: u_drain.rst_n stuck at 1 ...
         note: survivor 107 (control): rtl/rsu_drain.sv:64: '~channel_capture[c]' stuck at 1 ...
   PASS  clocks       16 of 16 items passed, 1138 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   cell_audit: SLVT share 6.91% of 58091 logic instances (judged), 680 spares (1.17%), off-list 0, PASS
   clock_report: SS func, insertion 218.1 to 278.7 ps, skew 60.6 ps (33.5 ps without the gate pins), PASS
   clock-path slew SS func: limits core_clk 70, ring_clk 70, 19335 pins, 0 over, worst 65.1 ps at macro_clkbuf_54938/Y
   scan_enable_report: 15834 enable pins, depth 16, 1030 buffers, largest fanout 24, setup 2768.7 ps, hold 110.1 ps (SS)
   scan_enable_report: 15834 enable pins, depth 16, 1030 buffers, largest fanout 24, setup 3693.4 ps, hold 40.3 ps (FF)
   reset_x: PASS (synthesized and final netlists)
   scan: chains 0 to 6 2047 flops (inverted), chain 7 416, 0 of 128 bits wrong each

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff_closing)
     - Release 1.1 (this run)
   * - Setup slack, func, SS / TT / FF (estimate on SRAM paths)
     - +92.4 / +222.8 / +272.6 ps
     - +69.6 / +198.0 / +254.4 ps
   * - Setup slack, shift, SS
     - +604.1 ps
     - +609.9 ps
   * - Hold slack, FF / TT / SS (both modes)
     - +8.2 / +20.7 / +31.2 ps
     - +9.3 / +15.7 / +30.5 ps
   * - core_clk at SS, own report: insertion, skew with and without gate pins
     - 211.0 to 287.6 ps, 76.6 ps, 31.8 ps
     - 218.1 to 278.7 ps, 60.6 ps, 33.5 ps
   * - Clock gate pins (leaf copies)
     - 653
     - 1,068
   * - Worst clock-path transition, SS / TT
     - 65.2 / 52.1 ps (no limit set)
     - 65.1 / 45.1 ps (limit 70 ps)
   * - Cells, synthesis and placed
     - 48,199 and 57,866
     - 48,199 and 58,091 (760 spare and tie cells)
   * - Utilisation, routed
     - 63.6%
     - 64.0%
   * - SLVT share (own audit, logic cells)
     - 9.43%
     - 6.91%
   * - Power on the workload, TT (estimate)
     - 92.4 mW
     - 93.5 mW (clock 8.1 mW)
   * - Static drop, VDD / VSS (estimate)
     - 1.63% / 1.42%
     - 1.63% / 1.42%
   * - Wire length
     - 353,157 um
     - 355,872 um

The RTL, outline and pins are those of 1.0, and the bench figures are equal
(3,625 records per 1,000 cycles, 9 cycles from acceptance to bin write).

Worst endpoints
---------------

From ``make worst-paths`` on sign-off's parasitics, in ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Endpoint
     - Slack
   * - func, SS, setup
     - g_bank[1].u_bank.candidate_onehot[14] (offer search)
     - +69.2
   * - func, SS, setup
     - u_ring.u_core.counter[4][30] (32-bit snapshot counter)
     - +69.5
   * - func, SS, setup
     - rec_ready (output port)
     - +70.3
   * - func and shift, FF, hold
     - u_drain.g_buffer[2].g_word[3].data[4]/SI (scan link)
     - +9.3
   * - func and shift, FF, hold
     - g_bank[7].u_bank.age_difference[6]/SI (scan link)
     - +9.3

Setup is set by logic depth in the banks' offer search and the ring's
counters, as in 1.0. Hold at FF is set by scan links, which repair buffers to
its 10 ps margin. The SRAM address pins, at +8.2 ps in 1.0, are no longer
among the five worst.

Not run in this record: the ``--release`` bars, which the release run
repeats from an empty build folder (``signoff_release_11``).
