SLVT share: fill counted as logic
==================================

The SLVT share rose from 10.6% to 26.2% between the first two sign-off runs and the
passing one, which came after the clock-gate copies (runs/signoff_first.rst,
runs/signoff_pass.rst), and the
record put it down to the copies and the repairs after them. To find the
stage and the cells, the layout of commit 5da2a1a was rebuilt in a folder of
its own (the same layout that signed off, 56,746 logic instances) and its
``final.def`` was counted by master.

Cause
-----

The flow's own count in the finish stage and the cell audit disagreed:

.. code-block:: text

   finish stage:  cells 56746 (taps and fill 192502), SLVT 4576, 8.1%
   cell audit:    SLVT instances 14888, 26.24% without fill, tap and decap (judged)

The audit counted every master ending in ``_SL``, fill included, and divided
by the logic instances without fill. The finish stage places FILLER and
FILLERxp5 of all three flavours, so 10,312 SLVT fill cells went into the
numerator. The 10.6% of the first runs was read by the same audit, so it held
that layout's SLVT fill too; that layout was not rebuilt, and how much of the
rise came from the fill's mix alone is not known. In the passing layout the
logic held 8.1% SLVT, and the clock-gate copies are LVT.

Fix
---

The audit now counts SLVT among logic cells only and prints the SLVT fill
apart (scripts/cell_audit.py). A layout whose SLVT cells are mostly fill is
kept in tests/cases/cell_audit_pass and must pass, and the earlier bad inputs
must still fail (``make own-cases``). It costs no timing, as no cell changed.

.. list-table::
   :header-rows: 1

   * - Layout
     - SLVT logic
     - SLVT fill
     - Logic instances
     - Share, old count
     - Share, new count
   * - commit 5da2a1a (signoff_pass layout)
     - 4,576
     - 10,312
     - 56,746
     - 26.24%
     - 8.06%
   * - commit 0c8a944 (1.5:1 outline)
     - 3,128
     - 7,109
     - 57,713
     - 17.9%
     - 5.42%

Not checked: whether the fill's flavour mix matters for the implant rules
beyond what the DRC run reads.
