Mutant equivalence proofs
=========================

Three mutants of the R13 sign-off survived the bench, and until now were held equivalent at the ports by reasoning alone. We checked each one with a miter in SymbiYosys on the RTL of commit b75094e: the original module and a copy with the mutation, driven by the same inputs, with every output compared in every cycle from reset. Two of the three are proven equivalent by k-induction. The third, mutant 100, is not equivalent: the solver finds a counterexample at the ring's ports.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change, as sign-off states it
     - Miter
     - Result
   * - 30
     - ``rtl/vsb_pool.sv:290``: the value of ``in_line`` after ``if (list_grant[n])`` stuck at 1, stream 1 only
     - ``vsb_pool``
     - equivalent, proven
   * - 96
     - ``rtl/vsb_pool.sv:193``: ``!report`` stuck at 1 in ``push``, stream 1 only
     - ``vsb_pool``
     - equivalent, proven
   * - 100
     - ``rtl/vsb_ring.sv:96``: ``update`` inverted
     - ``vsb_ring``
     - not equivalent, counterexample

Method
------

``formal/mutate.py`` writes a copy of ``vsb_pool`` or ``vsb_ring``, renamed with the suffix ``_mutant``, with one change. A change that sign-off made to one generate instance is limited to that stream by a condition on the generate index (``n == 1``). We read sign-off's mutated netlist for each change. For mutant 100 it inverts the flop's output for every reader, the flop's own hold path included, so the copy does the same (``update_flop <= update`` in the idle branch, ``update = !update_flop``).

The miters are ``formal/pool_miter.sv`` and ``formal/ring_miter.sv``, run by ``formal/pool.sby`` and ``formal/ring.sby``:

- Reset is asserted in the first cycle. In the pool both copies start from the same arbitrary state: the equality of every register is assumed in the first cycle and asserted in every later one. In the ring every flop of both copies powers up at 0 (``zinit -all``), and every clock is a free input (``multiclock on``).
- The pool macros are black boxes (``formal/fakeram_256x64_box.v``). Their read data is free in every cycle and the same for both copies. That is sound because the miter also asserts that both copies drive every macro alike: ``ce`` always, ``we`` and ``addr`` when ``ce`` is high, ``wdata`` when ``ce`` and ``we`` are high.
- Undefined values, which the pool produces when a segment number above 79 indexes the segment base table, are tied to 0 in both copies. Left free, they differ between the copies in the first cycle from a power-up state with such a chain entry.
- The RTL's own assertions are removed from both copies, and with them the registers that only they read (``reset_seen``, the wait counters and the segment ownership shadow). Only the assertions listed below are used, as assumptions.
- The engine is ``smtbmc yices`` (Yices 2.7.0, SBY v0.68, Yosys 0.69). Each proof is k-induction with an induction length of 1, and the base case and the induction step run as two processes.

The equality of every pool register is itself the strengthening invariant for mutant 96. For mutant 30 it covers every register except stream 1's ``in_line``, and further invariants of the original, all proven as assertions, hold the rest:

- the mutant's ``in_line`` is high wherever the original's is, and ``drop`` implies ``in_line``;
- the write queue holds at most 4 entries, ``write_ptr`` equals ``read_ptr`` plus the count, a full queue has no line open on the receiver side, and ``ent_ready`` in a phase cycle implies at most 2 entries;
- ``op_done`` is only set while a line start or a line end is at the head, and with a line start there only when ``in_line`` is high;
- walking the queue from its head, starting from ``in_line``, finds no data word outside a line and ends in the state of ``rx_open``.

Assumptions
-----------

Each assumption is an assertion of the pool that the bench checks in every run. The first two are assumed for stream 1 only, from the second cycle and while ``rst`` is low, as the RTL asserts them, and no formal proof of the receiver covers them. The third holds from the second cycle on.

.. list-table::
   :header-rows: 1

   * - Proof
     - Assumption
     - Guarantee
   * - 96
     - no line end is taken outside a line (``!report``)
     - the receiver closes only the line that it opened; pool assertion ``assert (!report)``
   * - 30
     - no data word is taken outside a line (``!take || ent_kind != DATA || rx_open``)
     - the receiver sends data only inside a line; the pool's assertion of that expression
   * - 30
     - ``qtr_phase`` toggles in every cycle
     - the divider in ``vsb_clkgen`` (``qtr_mid``); pool assertion ``assert (phase == qtr_phase)``

Without the last one the ready flag goes stale over several phase cycles and the write queue overflows, in both copies alike, which breaks the queue walk. The proof of 96 needs neither this nor any invariant beyond the register equality. The ring miter makes no assumption on its data inputs.

Results
-------

``make mutant-proofs``, ``make mutant-proofs-bad`` and ``make ring-update-settled`` were run on b75094e, with three solver processes at a time at most. Times are wall clock for the whole sby run, which is how the targets report them. As first written, ``make mutant-proofs`` expected all three to pass and failed on mutant 100, with this output:

.. code-block:: text

   pass  push           PASS       847 s  returned pass for induction
   pass  in_line        PASS      1494 s  returned pass for induction
   FAIL  update         FAIL         1 s  failed assertion ring_miter._witness_.check_assert_ring_miter_sv_146_378 at ring_miter.sv:146.7-146.68 step 5

The target now expects 100's miter to end in a counterexample, since 100 is not equivalent and the bench's ring run catches it (``make ring-update-mutant``). Run again on commit 807dcad, while a layout run used 10 other cores, it passed (exit status 0):

.. code-block:: text

   pass  push           PASS       799 s  successful proof by k-induction
   pass  in_line        PASS      1365 s  successful proof by k-induction
   pass  update         FAIL         1 s  failed assertion ring_miter._witness_.check_assert_ring_miter_sv_146_378 at ring_miter.sv:146.7-146.68 step 5

.. list-table::
   :header-rows: 1

   * - Task
     - Mode
     - Depth
     - Status
     - Time
     - Result line
   * - ``push`` (96)
     - prove
     - 1
     - PASS
     - 847 s
     - successful proof by k-induction
   * - ``in_line`` (30)
     - prove
     - 1
     - PASS
     - 1,494 s
     - successful proof by k-induction
   * - ``update`` (100)
     - prove
     - 20
     - FAIL
     - 1 s
     - failed assertion ``cfg_lines_per_tile`` at step 5 (base case)
   * - ``update_settled`` (100)
     - bmc
     - 240
     - FAIL
     - 2,022 s
     - failed assertion ``cfg_stream_enable`` at step 136

A first run of ``update_settled`` under the general 1,800 s limit timed out with the proofs sharing the machine, so the target now allows 2,700 s. An earlier run of the same files alone took 1,695 s.

The bad inputs are nearby mutants that the R13 bench caught, run on the same miter and assumptions. A bounded run of depth 10 stands in for the pool's base case, since a base case of depth 1 only covers the reset cycle.

.. list-table::
   :header-rows: 1

   * - Task
     - Mutation (R13 number)
     - Status
     - Time
     - Counterexample
   * - ``push_bad``
     - ``read_ptr[0]`` stuck at 0 for every reader, stream 0 (108)
     - FAIL
     - 7 s
     - step 0: a macro's ``wdata`` differs
   * - ``in_line_bad``
     - ``!in_line || drop`` stuck at 0 in ``skip``, stream 0 (101)
     - FAIL
     - 207 s
     - step 3: stream 0's queue count differs
   * - ``update_bad``
     - ``ring_in_valid && position == 2'd2`` inverted in ``execute_byte`` (7)
     - FAIL
     - 1 s
     - step 3: ``ring_out_data`` differs

Mutant 100
----------

The reasoning held that the readers of the update toggle look only for its changes, so its polarity could not matter. That misses the hold path: with the output inverted for every reader, an idle clock cycle loads ``!update`` and a configuration write loads ``update``, so the flag toggles in every idle ``clk_ring`` cycle and stands still in the write's own cycle. Each domain then copies ``STREAM_ENABLE`` and ``LINES_PER_TILE`` about every ``clk_ring`` cycle, and a new value lands on a different cycle than in the original.

The proof's own counterexample (``update``, free clocks) comes from the power-up state. The mutant's flag reads 1 from power-up where the original's reads 0, so at step 5 the mutant's ``clk_half`` copy sees a change and takes the reset value of ``LINES_PER_TILE`` before the original's copy does. To show the difference in normal operation, ``update_settled`` (``make ring-update-settled``) ties the clocks to the block's: the divided clocks rise with ``clk_core``, ``clk_ring`` keeps each level for at least 5 ``clk_core`` cycles, and every reset is held for the first four ``clk_ring`` cycles and never again. Ports are compared once the resets have ended. The trace writes ``STREAM_ENABLE`` from 0xF to 0xB at step 132. The mutant's ``clk_qtr`` copy takes the new value at step 136, two ``clk_core`` cycles after the ring register changed, because the toggle of the idle cycle before had just come through the synchronizer. The original's copy waits for its own toggle to pass the two-flop synchronizer.

Both behaviours keep the interface's rule that a write reaches its domain within 16 ``clk_ring`` cycles, and the bench does not time the copy, which is why the mutant survives. The mutant still differs at the ring's ports, and a packet start in that window is accepted by one and refused by the other. It also takes a multi-bit register from another clock domain in the cycle after it changed, which the toggle protocol exists to prevent. It should be counted as a miss of the bench, not as equivalent.

Not covered
-----------

- The assumptions rest on assertions that the bench checks in simulation. The receiver is not proven to keep them.
- Two bad inputs fail away from the ports. ``push_bad`` fails in the reset cycle, from the shared power-up state. ``in_line_bad`` fails on the equality of an internal register, after a data word outside a line on stream 0, where the miter assumes nothing, so its trace is not the failure that the bench sees (the words of a dropped line not skipped).
- The difference of mutant 100 at the block's ports was not run. It rests on the reading above.
- The proof of 30 took 1,494 s while other solver runs shared the machine, and 1,159 s in an earlier run of the same files alone, against the 20 minutes that we allowed per proof. The induction step takes nearly all of it.

On the pool of commit aac9d9c, where a stream's lines share segments, ``make mutant-proofs`` leaves both miters undecided: k-induction fails for ``in_line`` (mutant 30) after 74 s and for ``push`` (mutant 96) after 32 s, with status UNKNOWN, and the target fails. The miters' assumptions and depth were written for release 1.3's pool and have not been revisited, so on the current RTL mutants 30 and 96 are survivors without a proof. The ring miter still finds mutant 100's counterexample at step 5.

Current RTL (commit 62de1de)
----------------------------

CI on 51f5062 leaves three survivors. Their numbers belong to the current draw, so mutant 30 here is not release 1.3's mutant 30, which ``make mutant-proofs`` had kept running as ``in_line``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change, as sign-off states it
     - Copy in ``formal/mutate.py``
   * - 30
     - ``g_rx[1].u_rx.ent_data[50]`` inverted in 'not', in the logic of ``u_pool.g_stream[1].room_mask``
     - ``room_clear``: a line start clears the room mark of its own tag instead of the tag eight lines on, stream 1
   * - 96
     - ``rtl/vsb_pool.sv:213``: ``!report`` stuck at 1, in the logic of ``u_pool.g_stream[1].push``
     - ``push``, unchanged
   * - 109
     - ``rtl/vsb_ring.sv:265``: ``u_rstgen.rst_ring`` stuck at 0 as the condition of ``core_request <= 1'b0;``, in the logic of ``u_ring.core_snapshot``
     - ``core_snapshot``: the copy is also taken in reset, whenever ``core_ack_sync`` equals ``core_request``

Yosys reads the reset branch of that block as one multiplexer per register, each with the source line 265, and mutant 109 sits in the one that holds ``core_snapshot``. The ring reset still clears ``core_request``. We checked the copy against the proc netlist with that select tied to 0 (``equiv_induct``: 375 of 375 cells proven).

The ring miter is now read by ``read_slang``, so that invariants can name registers inside both copies. Its per-step state (first step, past clock levels, the ``clk_ring`` level counter) sits in ``formal/step_delay.v``, which ``read_verilog`` reads for its global clock. The sby files take the mutated copies from ``PROOF_BUILD``. ``make mutant-proofs``, ``make mutant-proofs-bad`` and ``make ring-update-settled`` passed on 62de1de (exit status 0), with two solver processes at most while a layout run used the other cores:

.. list-table::
   :header-rows: 1

   * - Task
     - Mutant
     - Mode
     - Status
     - Time
     - Result
   * - ``push``
     - 96
     - prove, depth 1
     - PASS
     - 904 s
     - successful proof by k-induction
   * - ``in_line``
     - 30 of release 1.3
     - prove, depth 1
     - PASS
     - 1,162 s
     - successful proof by k-induction
   * - ``room_clear``
     - 30
     - bmc, depth 16, ``abc bmc3``
     - FAIL
     - 167 s
     - ``dropped`` differs at step 7
   * - ``update``
     - 100
     - prove, depth 20
     - FAIL
     - 1 s
     - ``cfg_lines_per_tile`` differs at step 5 (base case)
   * - ``snapshot``
     - 109
     - prove, depth 20
     - FAIL
     - 144 s
     - ``ring_out_data`` differs at step 16 (base case)
   * - ``snapshot_allowed``
     - 109
     - prove, depth 24
     - PASS
     - 2 s
     - successful proof by k-induction (induction length 6)
   * - ``snapshot_core_reset``
     - 109
     - cover, depth 110
     - PASS
     - 9 s
     - reached at step 70
   * - ``snapshot_allowed_bad``
     - ``core_load``
     - bmc, depth 120
     - FAIL
     - 36 s
     - ``ring_out_data`` differs at step 50
   * - ``push_bad``, ``in_line_bad``, ``update_bad``
     - 108, 101, 7 of R13
     - as before
     - FAIL
     - 6 s, 451 s, 1 s
     - as before
   * - ``update_settled``
     - 100
     - bmc, depth 240
     - FAIL
     - 2,127 s
     - ``cfg_stream_enable`` differs at step 136, as before

Mutants 96 and 30 of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The induction step of ``push`` failed on the equality of ``lk_valid``. Its trace starts from a state in which the registers that came with shared segments differ between the copies: ``keep_bank`` and ``keep_row`` of stream 3, ``line_start`` of streams 0 and 2, ``line_shared`` and ``own_any``. The miter held every register of release 1.3's pool equal, but not these. With ``keep_words``, ``keep_bank``, ``keep_row``, ``line_start``, ``own_head``, ``line_shared`` and ``own_any`` added to the equality list, both proofs close again at depth 1, with no new assumption.

Mutant 30
~~~~~~~~~

Mutant 30 is not equivalent. The bounded search finds a line counted twice in ``DROPPED_LINES`` of stream 1:

- step 1: the receiver reports line 9 lost for room, which is counted and sets room mark 9;
- step 3: the pool takes line 9's ``LINE_START``, while the receiver is reset. The original clears mark 1, the mutant clears mark 9;
- step 4: the pool closes the open line with its own ``LINE_END`` (bit 2 set);
- step 6: that ``LINE_END`` frees the line. The original finds mark 9 and does not count it again, the mutant counts it;
- step 7: ``dropped`` reads 3 in the mutant and 2 in the original.

The search assumes what the pool asserts of the receiver (no ``LINE_START`` inside a line, no data word or line end outside one, ``qtr_phase`` toggling). It also holds ``rt_free_valid`` low, which is no RTL assertion but only narrows the search. Without it the trace returns segments that were never handed out and empties the free list, which the block cannot do. The smtbmc engine reached step 6 only after 28 minutes, so this task runs on ``abc bmc3``.

The bench needs a case in which a line is dropped for room while its ``LINE_START`` still waits in the receiver's output queue, and ``rst_qtr_n`` is asserted after the pool has taken that ``LINE_START`` but before the line's ``LINE_END`` leaves the receiver. ``DROPPED_LINES`` of that stream must then rise by exactly one. Commit d3400cf adds it as ``+test=shared`` case room_loss_then_reset, and the interface's section "Status counters" now says that such a line counts once. ``make room-clear-mutant`` builds the probe bench on a copy of the RTL with this mutation and requires the case to fail, which it does: ``DROPPED_LINES[1] reads 2 after line C's room loss and the receiver reset, expected 1``. The case needs the probes to hit a window of about four ``clk_qtr`` cycles, so it runs only in ``make bench-probes``, and sign-off's own draw, whose bench has no probes, still lists 30 as a survivor.

Mutant 109
~~~~~~~~~~

With free clocks and every output compared in every cycle, the miter fails at step 16. A read of ``ACK_ERRORS`` whose first byte comes in the first ``clk_ring`` cycle after the ring reset ends returns 0x00 from the original and 0x80 from the mutant. The core domain answered the ring's request while the ring was in reset, and the mutant took that answer (``core_held`` 0x8000) at a ``clk_ring`` edge in reset, while the original still holds the copy taken before the reset.

``snapshot_allowed`` compares the read data only where the interface fixes it. It uses the block's clocks, as ``update_settled`` does, and leaves every reset free after the first step. ``ring_out_data`` is compared once both the ring and the core domain have been out of reset for 67 ``clk_ring`` cycles, so the read began 64 cycles or more after both releases. The other ports are compared in every cycle. The counters start saturated, so reads after power-up are compared at once, which is stricter than the interface. The proof holds under these invariants, each proven as an assertion:

- every register of the two copies is equal except ``core_snapshot`` and ``ring_out_data``;
- until the original takes its first copy after a ring reset, its ``core_request`` is low;
- with both domains out of reset for one, two and three ``clk_ring`` cycles and no copy yet, the request's low level has reached ``core_ack``, the first and the second ack synchronizer stage, in that order. A ``clk_ring`` cycle holds at least 5 ``clk_core`` edges;
- after four such cycles the original has taken its copy, and from that copy on both copies are equal.

The core domain's release belongs to the window because the interface lets a read return an old copy while the counting domain is in reset. ``snapshot_core_reset`` reaches, at step 70, a state in which the ring is out of reset, the core domain is in reset with ``core_ack`` raised to a request that the ring reset withdrew, and the copies differ (0x0000 against 0x8001). Neither copy can change until the core domain leaves reset, so a window counted from the ring's release alone would fail for a core reset longer than 64 ``clk_ring`` cycles.

So 109 changes what a read returns only within the interface's allowance after a reset, and no test that keeps to the interface can catch it. Sign-off compares every output in every cycle, so it cannot set the mutant aside. It stays a survivor, answered by this proof. The bad input, ``core_load``, takes the copy in every ``clk_ring`` cycle outside reset. A read of ``RETRIES`` at step 50 returns 0x04 where the original still holds 0x00.

An ``abc pdr`` run of the allowance miter without the invariants was stopped after 13 minutes without a result.

Still open
~~~~~~~~~~

- Mutant 30 is caught only by a run of ``make bench-probes``, not by the bench that sign-off runs, so sign-off keeps it as a survivor.
- The bad input of the allowance miter is a mutant that differs in normal operation. A mutant that differs only after a reset needs a trace of 67 ``clk_ring`` cycles after it (over 1,340 solver steps), which we did not run.
- The allowance miter models the divided clocks as always running, while the block stops them during a core reset. They do not reach ``core_snapshot``.
- The assumptions of the pool miters still rest on assertions that the bench checks only in simulation.
