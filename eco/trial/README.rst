Trial ECO
=========

This change exists to prove the metal-only ECO flow on the release 1.1
database. It is never released: the release RTL, bench and layout do not
contain it.

The gate-level patches fit the layouts of release 1.6, and the trial runs at
commit b1b98e2 (``make eco ECO=trial``, with ``LAYOUT=compact`` for the
derivative, and ``make eco-equiv-cases``, ``eco-bench`` and
``eco-bench-cases``). Release 1.7 laid both layouts out again with other cell
and net names, so these targets are no longer part of CI or of any other
build.

Change
------

Two behaviours change, both after every core reset:

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.1
     - Trial
   * - ``ready_armed`` (new, top level)
     - none
     - ``output_enable`` delayed by one ``core_clk`` edge, reset to 0
   * - ``u_drain.bank_pointer``
     - reset to 0
     - reset to 4

- The record input is open when both ``output_enable`` and ``ready_armed`` are
  high. ``rec_ready`` and the beats that the input unit takes are gated by
  it. After every core reset the record input therefore opens exactly one
  ``core_clk`` edge later than in the release. Counting the first edge that
  samples ``core_rst_n`` high as edge 1, ``rec_ready`` rises on edge 4 in the
  release and on edge 5 in the trial, and the first beat can be taken at
  edge 6. The interface specification allows up to six edges after the reset
  release, and the trial stays inside that.
- The drain's round-robin search over the banks starts at bank 4 after every
  core reset. When the first claim after a reset finds offers from several
  banks, it takes the first offering bank in the order 4, 5, 6, 7, 0, 1, 2, 3,
  and that bank's packet leaves first. The specification promises no order
  between packets of different bins, so only the trial's probes check it.

Nothing else changes: every check of the release bench still holds.

Files
-----

- ``rtl.patch``: the RTL change against ``rtl/``.
- ``patch.txt``: the gate-level patch onto spare cells and existing nets of
  the release layout.
- ``patch_compact.txt``: the same change on the compact derivative's spares
  and nets, for ``make eco LAYOUT=compact``.
- ``bench/``: the trial's bench top ``rsu_trial_tb``, which holds the release
  bench and a checker of the record input after every core reset. The
  checker reads only the release bench's own signals.
- ``probe/``: checks of the bank pointer, the first claim and its packet, and
  the input unit, bound into the design. They run only in the simulator
  targets described in ``tools/``, never in a sign-off bench, which must not
  reach inside the design.

Compact derivative
------------------

The change is also made on the compact derivative's layout, with the same
RTL patch and bench. The derivative's netlist builds the patched cones
differently (a NOR4 for rec_ready and an OAI221 for the pointer's D), so its
patch takes five spares in clusters 17 and 21: a flop, an inverter, an AND2
and an OR2 beside rec_ready's NOR4, and an AO22 beside the pointer. The run
record "Trial ECO on the compact derivative" gives the nets and results.
