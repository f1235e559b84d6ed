Hold margin trial: 20 ps
========================

The closing layout holds +8.2 ps at FF into an SRAM address pin (an estimate
on the SRAM's typical-only view) and +9.3 ps on scan links between registers,
both set by the flow's 10 ps hold margin. The layout of commit 64a3e5c was
built again in a folder of its own with ``make layout HOLD_MARGIN=20`` and
judged by ``signoff run --only slack``.

.. list-table::
   :header-rows: 1

   * - Figure
     - HOLD_MARGIN 10 (signoff_closing)
     - HOLD_MARGIN 20 (this trial)
   * - Hold buffers at the tree stage
     - 2,102
     - 8,733
   * - Cells without taps and fill
     - 57,714
     - 62,842
   * - Standard cell area
     - 11,305 um2 (64%)
     - 11,617 um2 (65%)
   * - Setup, func, SS (sign-off)
     - +92.4 ps
     - +71.3 ps
   * - Hold, FF (sign-off)
     - +8.2 ps
     - +15.0 ps
   * - Hold, SS (sign-off)
     - +31.2 ps
     - +44.2 ps

Routing stayed clean (no overflow, no violations). The extra 6.8 ps of hold
cost 5,128 cells, 2.8% of the area and 21 ps of setup, and most of the new
buffers went onto scan links. The 10 ps margin was kept, since the
constraints already carry 8 ps of hold uncertainty and every check passes at
it. Raising it is the first step should the top's flat timing read less hold
than the block alone. Not run on this trial: the rest of sign-off, the power
and IR checks.
