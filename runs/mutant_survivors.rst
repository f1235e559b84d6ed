Surviving control mutants
=========================

Sign-off's mutant run catches 30 of 30 mutants and 18 of 20 control mutants
(signoff_pass and signoff_closing). The two survivors are in the drain:

.. code-block:: text

   survivor 102 (control): rtl/rsu_drain.sv:99: u_drain.rst_n stuck at 1 in 'if (!rst_n) begin',
                           in the logic of u_drain.channel_preferred
   survivor 107 (control): rtl/rsu_drain.sv:64: '~channel_capture[c]' stuck at 1,
                           in the logic of u_drain.channel_free

The mutated netlists were traced. 102 removes the reset of
``channel_preferred`` only, while ``claim``, ``claim_valid`` and
``bank_pointer`` keep theirs. 107 drops ``~channel_capture[1]`` from
``channel_free[1]``. Per-cycle traces of every output in all twelve bench
runs, from all-ones and random starts, were equal to the unmutated design's
for both, so no two-state bench run can catch either.

102: caught by a four-state run
-------------------------------

After reset, both read channels are idle and equal, so the first claim's
channel only swaps their roles, and two-state values hide the missing reset.
Four-state simulation does not: the reset bench (tests/reset_x) now also
sends 16 beats of hits that fill one bin in each of four banks, checks that
four full packets come out, and fails on any unknown control output or on
unknown packet data while ``pkt_valid`` is high. ``make reset-x-mutant``
applies tests/cases/mutants/drain_preferred_reset.patch to a copy of the RTL:

.. code-block:: text

   reset-x on the RTL: PASS, 4 packets in 16 beats
   reset-x on the RTL with the patch: 0 packets in 0 beats out (FAIL)
   reset-x on the netlist with the patch: 558 unknown or nonzero outputs,
     rsu_reset_x_tb.sv:166: 41.860 ns: rec_ready 1 pkt_valid x (FAIL)

The same bench passes on the synthesized and the final netlists of the
design.

107: proved equivalent
----------------------

``channel_capture[c]`` is high only in the cycle after that channel's claim,
when the channel is already busy: it waits for a full bin's reads
(``channel_wait`` is 6 or more) or for a partial bin's count
(``channel_count_pending``). So the term never changes ``channel_free``, and
no test can catch its removal. ``make mutant-proof`` proves it: the formal
tool builds a miter of the drain and the patched copy
(tests/cases/mutants/drain_capture_term.patch, tests/formal/drain_mutant.sby),
compares outputs and registers, and proves them equal by k-induction. The
clock gates and the registers behind them become shared free inputs, so both
copies run on one clock. Only a full proof passes, and a copy without the
``channel_wait`` term must end in a counterexample.

.. code-block:: text

   proof with drain_capture_term.patch: successful proof by k-induction (9 s)
   proof with drain_wait_term.patch: returned FAIL for basecase (2 s)

Both targets run in CI. Sign-off still lists both as survivors, since its
count comes from the two-state bench runs only. The proof covers the drain
alone with free inputs, which is stronger than equivalence at the block's
ports, and its base case starts from all zeros.
