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

14: read gate held open
-----------------------

With the SRAM port clocks gated, sign-off's mutant run catches 29 of 30
mutants and 18 of 20 control mutants at both grades (2 more control mutants
proved equivalent by sign-off). The new survivor is in the draw over all
modules:

.. code-block:: text

   survivor 14 (all): rtl/rsu_macro_clock_gate.sv:10: g_bank[2].u_bank.read_enable stuck at 1
                      at pin ENA of g_bank[2].u_bank.u_sram.u_read_gate.u_icg

The mutant opens bank 2's read gate in every cycle while ``ren_in`` keeps its
value. The macro reads only on an edge where ``ren_in`` is high, so the extra
read clocks change no data and no port of the block can show them. Sign-off's
mutant runs leave the assertions out, which is why it survives.

We answer it twice. ``make gating-cases`` runs the testbench's workload on a
copy of the RTL with the read gate's enable tied high in the wrapper, which
is this mutant in all eight banks, and the wrapper's
``read_clock_follows_enable`` must be the only assertion to fail. A second
case ties the write gate's enable low and must fail on
``write_clock_follows_enable``, and the unchanged RTL must run clean:

.. code-block:: text

   release: exit 0, BENCH PASS, 0 assertion failures, 0 errors
   read_gate_open: exit 1, BENCH PASS, 156458 assertion failures, 156458 of them read_clock_follows_enable in 8 banks
   write_gate_closed: exit 1, BENCH FAIL, 76079 assertion failures, 76079 of them write_clock_follows_enable in 8 banks

``make mutant-proof`` also proves that the wrapper with the read gate held
open has the wrapper's outputs (tests/formal/sram_gate_mutant.sby). The macro
model is read without its port events, which only post to the testbench.
Both copies write through the same gate, so the macro's words become free
inputs shared by the copies and only the read register is left as state.
The gated clocks are kept as clocks, with the gate's latch, so the proof
sees every extra read clock. A copy with the read gate held closed must end
in a counterexample:

.. code-block:: text

   proof with read_gate_open.patch: successful proof by k-induction (28 s)
   proof with sram_read_gate_closed.patch: returned FAIL for basecase (23 s)

The proof covers the wrapper alone with free inputs. Because the macro's words
are shared, it holds only for changes that leave the write port as it is,
which is the case for this mutant.
