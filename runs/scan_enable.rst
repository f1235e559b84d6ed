Scan enable timed in shift mode
===============================

Until commit 4bbee33 the constraints held ``scan_en`` by case analysis in
both modes (0 in func, 1 in shift), so no mode timed the enable network. The
SE pins of the 14,665 scan flops and of the 665 clock gates had no setup or
hold check, although ``scan_en`` must settle between the last shift edge and
capture, and back. Shift mode now keeps ``test_mode`` at 1 and times
``scan_en`` as an input of core_clk and of ring_clk with the 365 ps budget of
the core inputs, counted from the mean clock arrival like every other port.
The paths from it against one clock to the other clock's pins are crossings,
bounded at 5 ns (half the shift period) with no hold check.

The new report (``make scan-enable-report``, scripts/scan_enable_report.tcl)
walks the enable tree from the port and reads setup and hold at every enable
pin in shift mode at SS and FF. It fails on a pin without a check, and
tests/cases/scan_enable/held.sdc (the old case analysis) must make it fail.

First reading
-------------

On the layout of the new outline, before any repair in shift mode (flow's
extraction):

.. code-block:: text

   scan_enable_report: negative slack at the enable pins, setup 8284.3 at
   g_bank[1].u_bank.g_bin[1].stamp_value[1]/SE, hold -50.8 at g_bank[5].u_bank.count[5][1]/SE   (SS)
   hold -35.3 at g_bank[5].u_bank.count[5][1]/SE   (FF)

A few enable pins hang on the port's own net, since repair leaves a net under
case analysis alone and the port buffer is skipped for it. From the mean
arrival with a minimum delay of 0, those pins see the port almost at once and
miss hold against late flops. A first try with false paths between the clocks
in place of the bounds read -166 ps, because the ring_clk-relative delay was
also timed against core_clk flops.

Fix
---

The global-route stage reads the constraints again in shift mode after the
functional repair and repairs hold there (787 buffers on the first layout),
then reads the functional constraints again before detailed routing. The
shift-mode repair also takes in the few paths that only shift mode has.

.. list-table::
   :header-rows: 1

   * - Layout
     - Buffers, depth, largest fanout
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - new outline, before the shift repair
     - 1,004, 12, 24
     - +8,284
     - -50.8
     - -35.3
   * - 0c8a944 (runs/signoff_outline.rst)
     - 1,006, 13, 24
     - +8,203
     - +95.6
     - +33.2
   * - c4d9523 (runs/signoff_closing.rst)
     - 1,071, 11, 24
     - +3,322
     - +71.4
     - +28.5

The closing figures read sign-off's SPEF. Setup at the closing layout is the
bounded crossing (5 ns from ``scan_en`` against ring_clk to a core_clk pin);
against its own clock the worst enable pin has +8,382 ps. The tree's depth
counts buffers and inverters from the port to an enable pin, and its fanout
bound of 24 comes from the flow's repair.
