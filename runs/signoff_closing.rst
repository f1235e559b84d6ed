Closing sign-off on the 1.5:1 die: SIGNOFF PASS
================================================

After the fixes of runs/signoff_outline.rst (scan-enable crossings bounded,
M7 straps at 5.4 um, M9 mesh to the die edge), the layout of commit c4d9523
was given to ``signoff run signoff/rsu.toml -j 8 --record``, which wrote
runs/signoff.csv, and then to ``make own-checks`` and ``make worst-paths`` on
the same layout. The sign-off run took 19.6 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  constrained  19 of 19 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD over its 45 pin shapes on M9; VSS over its 48 pin shapes on M9
   PASS  mutants      2 of 2 items passed
         note: survivor 102 (control): rtl/rsu_drain.sv:99: u_drain.rst_n stuck at 1 ...
         note: survivor 107 (control): rtl/rsu_drain.sv:64: '~channel_capture[c]' stuck at 1 ...
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS rsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   cell_audit: SLVT share 9.43% of 57866 logic instances (judged), off-list 0, PASS
   clock_report: SS func, insertion 211.0 to 287.6 ps, skew 76.6 ps (31.8 ps without the gate pins), PASS
   scan_enable_report: 15330 enable pins, depth 11, 1071 buffers, largest fanout 24, setup 3321.6 ps, hold 71.4 ps  (SS)
   scan_enable_report: 15330 enable pins, depth 11, 1071 buffers, largest fanout 24, setup 3963.6 ps, hold 28.5 ps  (FF)
   reset_x: PASS (synthesized and final netlists)
   scan: chains 0 to 5 2036 flops, chain 6 2037 (inverted), chain 7 412, 0 of 128 bits wrong each

The record check is not applicable in a run that records. The later runs
from an empty build folder compare with these figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 170.100 x 113.400 um (1.5:1, 19,289 um2), core 164.700 x 108.000 um
   * - Utilisation, floorplan and routed
     - 51.9%, 63.6%
   * - Setup slack, func, SS / TT / FF
     - +92.4 / +222.8 / +272.6 ps (estimate on SRAM paths)
   * - Setup slack, shift, SS
     - +604.1 ps
   * - Hold slack, FF / TT / SS (both modes)
     - +8.2 / +20.7 / +31.2 ps (at FF into an SRAM pin, estimate; +9.3 ps
       between registers)
   * - Clock latency, skew and clock slew (sign-off's registers)
     - 253 ps, 30.2 ps, 28.5 ps
   * - core_clk at SS, own report
     - insertion 211.0 to 287.6 ps, skew 76.6 ps over flops, gate and SRAM
       pins, 31.8 ps over flops and SRAM pins, SRAMs 6.2 ps ahead
   * - Cells, synthesis and placed
     - 48,199 and 57,866
   * - SLVT share (own audit, logic cells)
     - 9.43%
   * - Power on the workload, TT
     - 92.4 mW, of which 72.5 mW in the SRAMs (estimate)
   * - Static IR drop
     - 1.63% (11.40 mV) on VDD, at the SRAMs' supply pins (estimate)
   * - Acceptance to bin write
     - 9 cycles at most (limit 11)
   * - Records per 1,000 cycles
     - 3,625
   * - Mutants, coverage
     - 30 of 30 and 18 of 20, 100% of lines and branches

Worst paths
-----------

From sign-off's own reports of this run (timing/func/SS/setup.rpt and
timing/func/FF/hold.rpt under build/signoff/rsu). ``make worst-paths`` (the
layout tool's timer on sign-off's SPEF, one session a mode and corner) lists
the same register endpoints with up to 4 ps less setup and 1.1 ps more hold,
and leaves out the SRAM pins.

Setup at SS, functional mode, core_clk:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
   * - g_bank[6].u_bank.search_pointer[3]
     - +92.4
   * - g_bank[6].u_bank.age_difference[7]
     - +93.4
   * - g_bank[6].u_bank.candidate_onehot[7]
     - +93.5
   * - g_bank[6].u_bank.candidate_onehot[15]
     - +94.1
   * - u_drain.u_output_gate.u_icg_leaf0 (clock-gate enable)
     - +96.9

Four of the five lie in the offer search and the age check of one bank. The search
pointer (4 bits) rotates the 16 offerable flags, a priority search picks the
next bin, and the pointer is loaded from the result, so the path runs from the
pointer back to itself and to the one-hot candidate. The age difference is
the epoch less the stamp of the bin that the local cycle count selects, a
16-way 8-bit multiplexer and a subtraction. The worst path has 21 cells after
the register, and the pointer bits fan out to 20 loads through buffers that
repair added. These paths are limited by logic depth in the frozen RTL (one
search a cycle). The ring_clk paths lead with the ring outputs at +2,275 ps, and
the bounded paths with core_rst_n at +559 ps. The 32-bit counter of the ring's
core half, named in runs/cts_gates.rst, is no longer among the worst five.

Setup at SS, shift mode: the scan-enable pins lead core_clk at +8,382 ps
(a 1.74 ns tree path from the port against the 10 ns period). The bounded
crossings from ``scan_en`` to the other clock's pins have +3,322 ps against
their 5 ns bound. The rest is as in functional mode with 10 ns periods.

Hold at FF, both modes (equal, since scan_en only adds the enable pins):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
   * - g_bank[1].u_bank.u_sram.u_macro, waddr_in[3] (estimate)
     - +8.2
   * - g_bank[7].u_bank.g_lane[3].u_fifo.g_slot[2].data[10]/SI
     - +9.3
   * - g_bank[2].u_bank.g_lane[3].u_fifo.g_slot[2].data[12]/SI
     - +9.7
   * - u_drain.g_buffer[0].g_word[3].data[32]/SI
     - +9.7
   * - g_bank[5].u_bank.g_bin[15].stamp_value[0]/SI
     - +9.8

The first is the write address of bank 1's SRAM from its register through
one inverter, against the SRAM's clock buffer, and rests on the SRAM's
typical-only view with its 10% derate. The other four are scan links, each
from a flop to its neighbour in the chain's serpentine, with a hold buffer
that repair sized to the flow's 10 ps hold margin. The ring_clk side leads
with the same kind of link at +10.1 ps. The margin is what limits them; a
trial at 20 ps is in runs/hold_margin_trial.rst.

Not checked
-----------

The drc deck ran on 44 of the die's 216 windows, as sign-off draws them. The
SRAM's timing, power and drop rest on its typical-only view. Hold was not
checked with a margin for the top's own variation.
