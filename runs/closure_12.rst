Closing the layout at 833 ps
============================

Runs that decided the 1.2 GHz closure, in order. The plan and its classes are
in the closure notes ("Ray sorting unit: clock tree, routing and finish",
section Release 1.2). Slack is setup at SS and hold at FF.

The 1.1 database at 833 ps
--------------------------

``make plan-classes PLAN_LAYOUT=<1.1 final.odb> PLAN_SPEF=<sign-off SS SPEF of that layout> PLAN_BELOW=0``
on the layout of commit 1faa01c, rebuilt from the committed files, which is
the signed-off 1.1 layout (its DEF's checksum is runs/release_11.sha256).
Only static timing on the routed database and its parasitics; nothing was
repaired. 16 endpoints fail, the worst by 6.8 ps:

.. code-block:: text

   class                                                   count  worst_ps  depth  worst path
   offer search (bank counts, candidates, search pointer)     13      -6.8     24  g_bank[1].u_bank.count[14][4] -> g_bank[1].u_bank.candidate_onehot[14]
   ring snapshot counters                                      2      -6.5     28  u_ring.u_core.counter[4][1] -> u_ring.u_core.counter[4][30]
   rec_ready and the other port outputs                        1      -5.7      7  output_enable -> rec_ready
   total                                                      16  endpoints under 0 ps

The SRAM address, data and write-enable pins keep +134.9 ps. rec_ready's path
is the single output_enable flop, clocked 46 ps after the mean arrival, 100 ps
of its net across the die, the NOR4 and two HB1xp67 cells of 63 and 65 ps.

Attempt 1: the 1.1 flow at 833 ps
---------------------------------

``make layout`` with the core period taken from the 1.2 GHz grade's design
file and every other setting as in 1.1 (setup margin 40 ps, hold margin 10 ps,
tree bound 25 ps). Commit 8028957 holds the change; the layout it builds is
the 1.2 release layout.

- Synthesis: 48,819 cells, met by 1 ps on its layout estimate (48,207 at
  909 ps).
- Clock tree: insertion 250 to 265 ps at SS, skew 51.3 ps; setup +7.7 ps and
  hold +10.0 ps after repair on the placement estimate.
- Routing: global routes ended with 26 gcell edges over the adjusted
  capacity, all with free tracks and none short of tracks (17 after repair),
  +27.6 ps before and +55.9 ps after repair; detailed routing ended with no
  violation.
- Finish: +59.0 ps setup and +8.3 ps hold on the flow's extraction, 58,520
  logic cells, SLVT 11.8%.

On the finished layout's own parasitics, ``make plan-classes PLAN_BELOW=100``
left 173 endpoints under +100 ps, the worst +59.0 ps in the bank age, then the
offer search (+61.6 ps), the record inputs (+67.3 ps) and the ring counters
(+83.8 ps). rec_ready is above +100 ps: synthesis at 833 ps built its gating
as a NOR2 of an OR3, with the output enable buffered into the OR3. The paths
that the trial ECO patches therefore keep more than the 15 ps reserve, and
the RTL stays that of release 1.1: no flop duplication, placement bound or
useful skew was needed. Sign-off of this layout is run signoff_12.
