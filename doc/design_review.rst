Design review
=============

The plan was reviewed before design work by readers who had no part in it and who had only the requirements and the plan. They worked concrete cases through it and reported faults that they could show. A second reading of the plan added cases R2.1 to R2.5, and later probes of the design added R3.1 to R3.3. Each row gives the failing case, its severity, the fix (or the reason for none) and the test or run that covers it. A cover marked open has no test or run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR1
     - The wrappers divide the PLL themselves, k core cycles off our divider, and k changes after each core reset. At k = 1 the CSI-2 data is valid 759 ps after our capture edge, yet STA against an internal ``clk_qtr`` shows nothing.
     - high
     - ``clk_qtr`` leaves the west edge as the forwarded clock ``csi_clk``, and the ``csi*`` inputs are timed against it.
     - The func SDC's forwarded clock ``csi_clk`` with the ``csi*`` input delays on it (signoff sdc and constrained checks, in CI through ``--early``). Bench: the camera models launch on ``csi_clk``, across core resets (``+test=resets``, ``+test=reset_phase``).
   * - DR2
     - A 1,600-byte line spans 7 segments. Eight banks leave 36 free segments with four lines open, 3.07 us at 24 Gbps, short of 4 us.
     - high
     - ``NUM_BANKS = 10``, and the outline, floorplan and IR run are sized for fourteen macros.
     - R1 (cell counts at 8 and 10 banks) and R2 (outline at 55.3%). Bench ``+test=absorption``: 3,605.0 ns at the worst phase of a sweep, short of the 4,000 ns goal, and open.
   * - DR3
     - A retry and a new packet start in the same idle cycle: the packet runs to its end first and replay starts 19 to 262 cycles late.
     - high
     - A packet is committed a cycle before its H0 enters the egress register, and a registered retry cancels an uncommitted start.
     - Bench ``+test=retry`` (retry against a start, FIGURE replay_cycles 3) and the pipeline model ``murphi/retry_pipe.m``.
   * - DR4
     - A word launched on a ``clk_half`` edge is seen on two ``clk_core`` edges and taken twice. The pool also reads at exactly the egress rate with no back-pressure.
     - high
     - The faster side takes a word only in its first cycle after the slower edge (phase signals from the divider) and changes ready or credits only on aligned edges. The pool-to-packer link has eight credits.
     - RTL assertions that the pool and the packer take an entry only in the phase cycle. Bench ``+test=ready`` (random ``usb_tx_ready``), ``+test=absorption`` (window full mid-tile) and ``+test=directed``, which checks that every pool segment is free again after the run.
   * - DR5
     - Four open tiles of long lines fill the pool, no tile completes, and nothing is freed.
     - high
     - Each line starts a new segment, and a tile takes a further line only within its quota of segments, else it closes.
     - Bench ``+test=absorption`` at ``LINES_PER_TILE`` 2 and ``+test=ring`` at 8, where tiles still flow.
   * - DR6
     - A tile descriptor held valid when ``rst_core_n`` stops the divided clocks is taken after release, with segments that the pool has already freed.
     - high
     - The half and quarter resets rise first, the divider is held after two live ``clk_qtr`` edges, and all three domains leave reset together.
     - Bench ``+test=reset_phase`` (each reset at each phase, all together, from power-up) and ``+test=resets``; ``make check-xprop-reset``.
   * - DR7
     - One throughput window for all cameras adds their start spread, and reads 15.94 Gbps for a bridge that keeps up.
     - medium
     - Each camera's rate is taken over its own first leader to last trailer, and the rates are summed.
     - Bench ``+test=workload`` (FIGURE sustained_gbps 17.91).
   * - DR8
     - A clock tree at 280 ps passes an insertion target of "at most 350", but the link layer's port budgets assume 350 ps.
     - medium
     - Mean insertion at SS within 30 ps of its target, port registers within sign-off's bar of the mean.
     - open: no clock tree yet. ``scripts/clock_tree.tcl`` measures mean insertion and skew once it exists.
   * - DR9
     - After an even number of ring writes the update toggle is back at 0, and a destination reset leaves the copy at its default while the ring reads back the written value.
     - medium
     - During its reset a destination's copy follows the ring register, and afterwards the update toggle.
     - Bench ``+test=ring``: each destination reset after an odd and an even number of writes.
   * - DR10
     - The cell ceiling in the limits is three times the planned size, so synthesis could grow far past plan unseen.
     - medium
     - No change to the ceiling: synthesis settings alone move the count by half. The cell count is reported against 50,000 at every synthesis.
     - R1, and the README's target table.
   * - DR11
     - A plain two-bit counter makes ``clk_qtr`` rise where ``clk_half`` falls, which STA with ``-divide_by`` and zero-delay simulation both miss.
     - medium
     - The half flop toggles every cycle and the quarter flop only when the half flop is 0, with an assertion that every ``clk_qtr`` rise is a ``clk_half`` rise.
     - Assertion in ``vsb_clkgen``. The bench checks at the port that ``csi_clk`` rises on every fourth ``clk_core`` rise.
   * - DR12
     - With eight slots a 1,600-byte line costs four packets, so acknowledges later than about 1.35 us after a packet's end throttle the bridge.
     - medium
     - The specification states the supported round trip, and the workload run acknowledges 1.0 us after each packet.
     - Bench ``+test=workload`` (acknowledges 1.0 us after each packet, 17.91 Gbps) and ``+test=ready`` (1.6 us, 17.6 Gbps, nothing lost).
   * - DR13
     - ``LINES_PER_TILE`` of 2 with the reference lines leaves 2.37 us of absorption.
     - medium
     - The tile quota of DR5 limits a tile to one reference line.
     - Bench ``+test=absorption`` at ``LINES_PER_TILE`` 2: the quota keeps each tile to one line, and absorption is 3,610.1 ns, as at the default.
   * - DR14
     - If the divider's clock pin is balanced with the core registers at 350 ps, the divided clocks start near 485 ps.
     - medium
     - The divider takes ``clk_core`` from the root, ahead of the core tree, and is left out of its balance.
     - open: no clock tree yet.
   * - DR15
     - A frame whose height is not a multiple of ``LINES_PER_TILE`` leaves its last lines in a tile that never completes.
     - low
     - A frame end closes the open tile.
     - Bench ``+test=formats`` (``LINES_PER_TILE`` 3, frame heights that are not multiples of 3).
   * - DR16
     - The crossing table missed the timestamp, the backward ready and credit signals and the sequencer resets, and the absorption table is not a bound when lines share segments.
     - low
     - The rows are added, each line starts a new segment, and the absorption figure is taken from the bench.
     - The plan's crossing table, and signoff's crossings check (run on the placed database, passed). Bench ``+test=absorption``.
   * - R2.1
     - With four lines to a tile, a dropped line 1 leaves lines 0, 2, 3 and 4 in one tile under line number 0, so the host shifts three lines.
     - high
     - A tile closes when the next line's number does not follow, or its frame, data type or word count differs.
     - Bench ``+test=directed``, case 1: passes.
   * - R2.2
     - A 161-word RAW8 line whose last word finds no free segment: its descriptor could reach the tiler before the drop is known.
     - high
     - Line starts and line ends pass through the pool's write queue behind the line's words, and a dropped line's end reaches the tiler as not good.
     - Bench ``+test=directed``, case 2: passes.
   * - R2.3
     - ``rst_half_n`` alone in mid-packet leaves the packet without its remaining words, and the packer could return segments that the new pool has freed.
     - high
     - The packer finishes the packet with zero words, ends the tile with a trailer of status 1, and drops its credits and returns while the half domain is in reset. Receivers drop their line in progress.
     - Bench ``+test=directed``, case 3, and ``+test=reset_phase``: pass.
   * - R2.4
     - The quota is checked only when a line ends, so with two lines to a tile a second long line fills the pool before the tile closes.
     - medium
     - The line start carries the word count, and the tiler closes the open tile at the line start if the new line would pass the quota.
     - Bench ``+test=absorption`` at ``LINES_PER_TILE`` 2: the tile closes at the line start; absorption 3,610.1 ns, the same shortfall as at the default.
   * - R2.5
     - Segment rounding of the lines that arrive during a stall cuts absorption below 4 us for short lines at two lines to a tile, and for 1,864-byte lines.
     - medium
     - No change: the bench measures both cases above 4 us, because the case assumed an empty pool ahead of the stall.
     - Bench ``+test=absorption_lines``: 800-byte lines at two to a tile 4,027 ns, 1,864-byte lines 5,129 ns.
   * - R3.1
     - A ``clk_core`` register that changes on an edge shared with a divided clock is taken by that domain on the same edge in zero-delay simulation, half a slow cycle earlier than in silicon, where hold delay keeps the old value. RTL, netlist and silicon could then disagree on every core-to-divided transfer.
     - high
     - Core registers read by the divided domains change only on the edge in the middle of a ``clk_half`` cycle, and the half domain's quarter phase is a copy of the quarter flop loaded on that edge.
     - Assertions in ``vsb_rstgen`` and ``vsb_packer``; every bench run, on RTL and on the netlist (signoff gatesim).
   * - R3.2
     - In a four-state power-on, the domain resets stay unknown until the divider runs, and the divided domains see their first edges with an unknown reset.
     - medium
     - The sequencer sets the three resets while the divider is held.
     - ``make check-xprop-reset``.
   * - R3.3
     - With the tile queue full, a line start that closes a tile has nowhere to put it, and the tile and its segments are lost.
     - high
     - The tiler holds back the pool's line events while its queue is full, so the pool's write queues fill and whole lines are dropped and counted.
     - Bench ``+test=absorption``, in which the queue fills while the retry window is full.
