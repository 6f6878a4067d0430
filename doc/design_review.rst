Design review
=============

The plan was reviewed before design work by readers who had no part in it and who had only the requirements and the plan. They worked concrete cases through it and reported faults that they could show. A second reading of the plan added cases R2.1 to R2.5, later probes of the design added R3.1 to R3.3, a reading of the first full pass after run R8 added P1 to P7, and a reading of release 1.3 (run R14) added P8 to P13. The change that followed P8 to P13, lines that share segments and a deeper tile queue, was read again by a reader who had only the requirements and the amended plan, which added S1 onwards. Probes of release 1.4 with write points inside segments and with a frame end behind a full queue added V1 to V4. Each row gives the failing case, its severity, the fix (or the reason for none) and the test or run that covers it. A cover marked open has no test or run yet.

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
     - R1 (cell counts at 8 and 10 banks) and R2 (outline at 55.3%). Bench ``+test=absorption``: FIGURE absorption_ns as the plan's section "Figures" defines it, from the workload state at aligned and swept phases (runs/absorption_sweep.rst). With whole segments ten banks did not absorb 4 us of the reference line (2,140.8 ns in release 1.3, to the end point then in use). With lines that share segments and an eleven-entry tile queue (P8 to P13, S1 to S9) the sweep reads at least 4,388.3 ns at the reference line and 4,135.2 ns at 248-byte lines, and no 4,000 ns hold loses a line (RTL aac9d9c).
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
     - A tile takes a further line only within its quota of 8 segments, else it closes. Since lines share segments (S1 to S9) the quota counts 64-bit words, 256 at ten banks.
     - Bench ``+test=absorption`` at ``LINES_PER_TILE`` 2 and ``+test=ring`` at 8, where tiles still flow.
   * - DR6
     - A tile descriptor held valid when ``rst_core_n`` stops the divided clocks is taken after release, with segments that the pool has already freed.
     - high
     - The half and quarter resets rise first, the divider is held after two live ``clk_qtr`` edges, and all three domains leave reset together.
     - Bench ``+test=reset_phase`` (each reset at each phase, all together, from power-up) and ``+test=resets``; ``make check-xprop-reset``.
   * - DR7
     - One throughput window for all cameras adds their start spread, and reads 15.94 Gbps for a bridge that keeps up.
     - medium
     - Each camera's rate is the payload of its lines after the first over its own first to last trailer, and the rates are summed (P2).
     - Bench ``+test=workload``: FIGURE sustained_gbps as the plan's section "Figures" defines it, 17.60 Gbps at the reference line and 17.58 Gbps at 1,376-byte lines, every camera at 4.39 Gbps or more (bench of commit 442d118).
   * - DR8
     - A clock tree at 280 ps passes an insertion target of "at most 350", but the link layer's port budgets assume 350 ps.
     - medium
     - Mean insertion at SS within 30 ps of its target, port registers within sign-off's bar of the mean.
     - ``scripts/clock_tree.tcl`` (``make check-clock-tree``) on the routed design. R8: mean insertion at SS 370.7, 411.6 and 405.4 ps (``clk_core``, ``clk_half``, ``clk_qtr``), skew within domains 60.8, 40.5 and 16.6 ps. Port registers within 34 ps of their clock's mean, and signoff's clocks check.
   * - DR9
     - After an even number of ring writes the update toggle is back at 0, and a destination reset leaves the copy at its default while the ring reads back the written value.
     - medium
     - During its reset a destination's copy follows the ring register, and afterwards the update toggle.
     - Bench ``+test=ring``: each destination reset after an odd and an even number of writes.
   * - DR10
     - The cell ceiling in the limits is three times the planned size, so synthesis could grow far past plan unseen.
     - medium
     - No change to the ceiling: synthesis settings alone move the count by half. The cell count is reported against the planned size at every synthesis.
     - R1, the README's target table, and the plan's section "Size" (P5).
   * - DR11
     - A plain two-bit counter makes ``clk_qtr`` rise where ``clk_half`` falls, which STA with ``-divide_by`` and zero-delay simulation both miss.
     - medium
     - The half flop toggles every cycle and the quarter flop only when the half flop is 0, with an assertion that every ``clk_qtr`` rise is a ``clk_half`` rise.
     - Assertion in ``vsb_clkgen``. The bench checks at the port that ``csi_clk`` rises on every fourth ``clk_core`` rise.
   * - DR12
     - With eight slots a 1,600-byte line costs four packets, so acknowledges later than about 1.35 us after a packet's end throttle the bridge.
     - medium
     - The specification states the supported round trip, and the workload run acknowledges 1.0 us after each packet.
     - The plan's section "Supported line lengths" (about 1.21 us at 17.6 Gbps, 1.35 us at 16 Gbps for the reference line). Bench ``+test=workload`` (acknowledges 1.0 us after each packet) and ``+test=ready`` (1.6 us, nothing lost).
   * - DR13
     - ``LINES_PER_TILE`` of 2 with the reference lines leaves 2.37 us of absorption.
     - medium
     - The tile quota of DR5 limits a tile to one reference line.
     - Bench ``+test=absorption`` at ``LINES_PER_TILE`` 2: the quota keeps each tile to one line, and absorption is 3,610.1 ns, as at the default (taken to the last word of the first dropped line, the end point before P1b).
   * - DR14
     - If the divider's clock pin is balanced with the core registers at 350 ps, the divided clocks start near 485 ps.
     - medium
     - The divider takes ``clk_core`` from the root, ahead of the core tree, and is left out of its balance.
     - ``scripts/clock_tree.tcl`` (``make check-clock-tree``). R8: ``clk_half`` 411.6 ps and ``clk_qtr`` 405.4 ps of insertion at SS, divider included, against 420 ps. Skew at crossing flops 74.8 ps (core/half), 39.4 ps (core/qtr) and 40.9 ps (half/qtr).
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
     - Bench ``+test=absorption`` at ``LINES_PER_TILE`` 2: the tile closes at the line start; absorption 3,610.1 ns, the same shortfall as at the default (end point before P1b).
   * - R2.5
     - Segment rounding of the lines that arrive during a stall cuts absorption below 4 us for short lines at two lines to a tile, and for 1,864-byte lines.
     - medium
     - No change at the time: the bench measured both cases above 4 us, to the last word of the first dropped line. With the end point of P1b the plan estimates about 2.3 us and 2.1 us, and both lie outside the supported set (P1b).
     - Bench ``+test=absorption_lines``: 800-byte lines at two to a tile 4,027 ns, 1,864-byte lines 5,129 ns, both with the earlier end point.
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
   * - P1
     - The bench ran all four cameras at a continuous 6 Gbps from the start and stopped acknowledges 4,880 ns later. That load is above the workload and above what the window carries with acknowledges 1.0 us late (about 20.6 Gbps for 1,600-byte lines), so complete lines already waited in the pool, and the figure (3,605 ns in R8) fell with every microsecond before the stop.
     - high
     - The stall starts from the sustained workload, lines at a fixed period and every relative phase, and the cameras go back to back at 6 Gbps only once the window is full. The continuous-peak case is measured and reported beside the figure as a limit of the design.
     - Bench ``+test=absorption`` at the worst phases of the absorption sweep (runs/absorption_sweep.rst), and sign-off's goal on FIGURE absorption_ns.
   * - P1a
     - A camera that sends three lines back to back and then idles 3.2 us also averages 4 Gbps, and four such cameras started together repeat the continuous-peak case. Aligned starts are about 1% of random start seeds, so a sweep of 200 seeds can miss them.
     - medium
     - Aligned starts are built directly and swept with the other phases. Bursts of lines are the continuous-peak case of P1, reported as a limit, since a CSI-2 sensor sends each line followed by its blanking at a fixed period.
     - The absorption sweep's record (runs/absorption_sweep.rst) and the phases that the bench keeps.
   * - P1b
     - The interval ended at the last word of the first dropped line, so that line's own data counted as absorbed. With 1,864-byte lines it passed at about 4,533 ns while the lines kept covered about 2,485 ns, and lines of 1,281 to 1,499 bytes fall short under the strict reading because each line takes whole segments.
     - high
     - The interval ends at the first ingress word of the earliest line that does not reach the egress intact. The plan derives the supported set with whole segments, the quota and the tiles queued behind the full window: 223 to 256 bytes at ``LINES_PER_TILE`` 8 and 503 to 512 bytes at 4 to 8. The reference line lies outside it (about 2.1 us estimated), a limit of the design, and the goal stays open.
     - Bench ``+test=absorption`` at the reference lines (``LINES_PER_TILE`` 1 and 8) and at 248-byte lines with ``LINES_PER_TILE`` 8 (runs/absorption_sweep.rst).
   * - P2
     - Four cameras offered 16 Gbps and the figure read 17.91 Gbps. A window from each camera's first leader leaves out most of its first line period, so a bridge that keeps up reads about N/(N-1) of the offer and cannot show margin.
     - medium
     - Each camera offers 4.4 Gbps, and its rate is the payload after its first line over its first to last trailer, with no line dropped. The sum never reads above the offer.
     - Bench ``+test=workload`` (FIGURE sustained_gbps).
   * - P2a
     - 1,200-byte lines take five segments, so the quota keeps one line to a tile and each line costs four packets. The window then carries 2 x 1,200 B per about 1,245 ns, 15.4 Gbps, and the backlog grows until lines drop, while a figure taken on 1,600-byte lines alone passes.
     - medium
     - The plan derives the line lengths and ``LINES_PER_TILE`` settings that carry 17.6 Gbps with acknowledges 1.0 us late and states the rest as limits (1,025 to 1,371 bytes at every setting, among others). The figure also takes 1,376-byte lines at ``LINES_PER_TILE`` 1.
     - Bench ``+test=workload`` at the reference line and at 1,376-byte lines.
   * - P2b
     - A bridge of 15.5 Gbps with a fixed stream priority serves three cameras at 4.4 Gbps and starves the fourth, which reads 3.83 Gbps without a drop while the sum reads 17.0. A backlog growing by 100 B/us drops its first line after about 40 lines, which an 8-line run never reaches.
     - medium
     - The run fails if any camera reads below 4.0 Gbps. Its length is stated and long enough that a 1% shortfall drops a line or breaks the latency check, and line latency must not grow over the run beyond a stated bound.
     - Bench ``+test=workload``, its per-camera and latency checks.
   * - P3
     - A line lost at its header while the tile queue is full reached ``DROPPED_LINES`` only when its count, carried in a later ``LINE_END``, left the receiver's queue and the pool's write queue, up to 7.2 us late. About 10% of the swept absorption phases failed the bench's own check on it, and the committed phases passed, so CI did not show it. A bench case at such a phase is kept.
     - medium
     - The receiver reports a header loss, and a line that it drops for room, with a one-cycle ``line_lost`` pulse, and the pool counts it in its next phase cycle. A line tag keeps a line dropped both for room and for want of a segment to one count. The interface (Braeburn-VSB interface, section "Status counters") states the bounds: 3 ``clk_qtr`` cycles from the ``csi_clk`` edge that samples the word at which the line was lost to ``DROPPED_LINES``, and 64 ``clk_ring`` cycles more to a ring read that shows it. The room losses were found by the same bench check after the first change (commit 630cd89) and fixed in cbcce70.
     - The kept bench case, which fails on the frozen RTL, and the bound checked there and at the worst swept phase.
   * - P4
     - DR8 and DR14 still read "open: no clock tree yet" after R7 and R8 had measured both. Lines in a receiver's output queue when that receiver alone is reset were lost without a count, and the specification did not say what the counters show after each reset.
     - medium
     - The covers of DR8 and DR14 name the clock-tree check and its R8 figures. The Braeburn-VSB interface, section "Status counters", states every counter after each reset alone and the lines that a reset drops without a count.
     - This table, and the bench's reset runs (``+test=resets``, ``+test=reset_phase``) checking the counters after each reset alone.
   * - P5
     - Synthesis counted 59,380 cells at ten banks (R8) against about 50,000 planned, with the bank count set by absorption, and the README compared against the old estimate.
     - low
     - The plan's section "Size" corrects the size by unit from a synthesis that keeps the hierarchy (59,855 cells with macros) and says where the estimate was low. Nothing is padded or cut.
     - The plan's size table and the README's size row.
   * - P6
     - The hand-off Liberty views were only read back. ``write_timing_model`` counts a clock port's driving cell into every arc, and no run compared the abstract's port timing with the flat block's, so a wrong view would pass.
     - medium
     - The views are written without a driving cell on the clock ports. An own check times a wrapper of the Liberty cell against the flat run at SS and FF in both modes and checks the LEF's pins and sides.
     - The views check (``scripts/check_views.tcl``) in ``make signoff``, seen to fail on a bad view. In R12, R13, R14 and R16 it compared 70 slacks in both modes at SS and FF, at most 1.2 ps apart, and the abstract matched.
   * - P7
     - The committed pictures showed the macros on a field of one colour, so a reader could not judge whether the units sit along the data flow.
     - low
     - A picture of the placed cells coloured by unit, with the macros labelled, and one of the clock tree, both from the signed-off database.
     - runs/units.png and runs/clock_tree.png, and the README.
   * - P8
     - At the aligned reference-line phase the line that the figure counted as lost started about 2,150 ns after the window filled, but its words found no room only near 4.2 us, at its seventh segment, after a 4 us hold would have ended. The end point then in use asked the pool to keep every line begun within 4 us to its end, up to about 6.1 us of a camera's data.
     - high
     - The figure runs to the first ingress word that the block refuses or discards, and the bench also holds the window full for exactly 4,000 ns at each absorption phase and checks every line after the drain. The start of the line that an endless stall loses is printed as a note.
     - Bench ``+test=absorption`` and ``+test=absorption_lines`` (figure and hold at each committed phase), and the sweep record runs/absorption_sweep.rst with both readings.
   * - P9
     - Reference line, ``LINES_PER_TILE`` 1, eight-entry tile queue. Aligned lines end at T0 and three tiles wait. The stall's tiles and the second lines, which end 288 ns after the hold, fill the queue, which empties only at the window's pace and stays full until about 2,033 ns after the hold. Lines that start 1,344 ns after the hold overflow the receiver and write queues about 0.11 us later, and four lines are lost with at least 14 segments free.
     - high
     - The tile queue is never full at a line start at the reference line, from the window's filling through the drain after a 4 us hold. The model's largest occupancy at a line start is 9 over 40,040 phases, and the queue holds eleven.
     - The 4,000 ns hold at every phase of the sweep, and the committed hold phases in the bench.
   * - P10
     - With shared segments, line 10 ends at byte 191 of segment 46 and its tile is read. Line 11 starts at byte 192, fills 47 to 52 and fails its CRC. Every byte of 46 has been read or dropped, so 46 would return too while line 12 starts in it.
     - high
     - A segment returns only once its word 31 has been read for the egress, so the segment that holds a stream's next write word never returns. A dropped line moves the write point back to the word after the last kept line and returns only the segments that it alone used.
     - Bench ``+test=shared``, case dropped_after_read (a bad CRC and a refused segment), with the pool's assertion that no returned segment holds a stream's next write word. ``make shared-drop-mutants`` shows the case failing on copies of the RTL that do not wind back or that return the segment a tile ends in.
   * - P11
     - fakeram_256x64 has no write mask. With 247-byte lines the next line would start in the last byte of the previous line's last word and overwrite bytes 240 to 246 of a line still queued.
     - high
     - A line starts at the next 64-bit word, at most 7 bytes a line, which matches the tile's 8-byte line padding.
     - Bench ``+test=shared``, case word_boundaries: 33 lines of 248 bytes on each stream at ``LINES_PER_TILE`` 8 and 1, against the reference model. Case word_boundaries_247: the same with 247-byte lines, and 247- and 248-byte lines in turn. ``make word-boundary-mutants`` shows the 247-byte case failing on two faulty copies of the RTL. The pool receives whole words only, so the hazard itself cannot arise in this RTL, and the case checks the outcome.
   * - P12
     - A line descriptor kept in the pool takes two words. A 248-byte line then takes 264 bytes, a camera's eleventh stall line finds no segment at about 3,413 ns, and the quota allows four lines a tile, which carries about 17.0 Gbps.
     - medium
     - Descriptors stay in the tiler.
     - None needed. The plan's section "Tiler" states the descriptor store.
   * - P13
     - 248-byte lines, ``LINES_PER_TILE`` 8, aligned, shared segments: every stream reaches 20 segments at T0 + 4,048 ns, so the figure reads about 4.16 us. In a 4,000 ns hold each stream needs a new segment 48 ns after the hold, but the first tile read frees segments one per 60 ns from about 18 ns after it, and the fourth stream loses a line.
     - high
     - The plan no longer claims that a hold shorter than the figure loses nothing. The budget leaves each stream a free segment at the hold's end, and the direct hold check decides.
     - The 4,000 ns hold at the worst phases of the reference line and of the supported set.
   * - S1
     - One stream of 1,600-byte lines at ``LINES_PER_TILE`` 1. Every fourth line ends at word 31 of its segment X, whose return comes when that line's tile is read. The next line starts in a new segment Y, and a line end that always linked the last kept segment would write X's pointer while X is on the free list, losing the rest of the list and handing Y out twice.
     - high
     - The link is made only while the last kept segment is held: a flag per stream is set at each good line end and cleared when that segment's return arrives. The plan's section "Lists" states it.
     - Bench ``+test=workload`` at the reference line, where every fourth line ends at word 31, with the pool's free-list assertions, and ``+test=shared``, case word_boundaries.
   * - S2
     - Eight-byte lines at ``LINES_PER_TILE`` 3 span words 30 and 31 of X and word 0 of Y, which a line start took. The tile's read follows X's pointer about five cycles after the tile is queued, while the link, waiting in the round robin behind three streams and a return, could come later.
     - medium
     - A line end reaches the tiler only after its link has been written. The pool already waits for the link's grant before it passes the line end on, and the plan now states it.
     - Bench ``+test=shared``, case tile_across_segments: tiles of three 24-byte lines across a segment end on every stream at once (444 line ends waited behind other list operations).
   * - S3
     - The byte budget left out each stream's partly read head segment (up to 248 bytes). At aligned reference-line starts with each stream's oldest line at word 24, the byte sum came to 21,212 of 20,480.
     - medium
     - The budget is counted per stream in whole segments: 598 words, 19 segments, at that phase, so four segments stay free at the hold's end.
     - The 4,000 ns hold at aligned starts and over the sweep.
   * - S4
     - Four open tiles at the quota, each starting at word 24 of a segment that the previous tile ended in, leave 11,520 bytes (11,264 at the worst offsets) against the stall's 12,000, so the quota's stated reason no longer held.
     - medium
     - A tile of several lines takes at most ``(QUOTA - 1) * 32`` words, 224 at ten banks, so it spans at most 8 segments wherever it starts, and four tiles at the quota leave the stall's 12,000 bytes. The model places write points at random words of held segments.
     - Sign-off's bench runs the worst phases with write points inside segments at 248 bytes (``LINES_PER_TILE`` 8) and 505 bytes (4) with their holds, and two holds alone that lose lines where a tile may take 256 words (``make release-cases``).
   * - S5
     - With one free segment, a stream's next segment, another stream's line start and a returned segment meet in one cycle. Which line is refused was not stated.
     - medium
     - The Braeburn-VSB interface states that which stream gets the last segment is free, that a returned segment counts as free only once the pool has taken it back, and that the refused line counts on its own stream.
     - Bench ``+test=shared``, case last_segment.
   * - S6
     - A line that the pool dropped for want of a segment and whose receiver is then reset would, by the interface's wording, be counted again when the pool's added line end reaches the queue head.
     - medium
     - The pool makes no list operation for a dropped line's end, so it counts the line once, and the Braeburn-VSB interface says so.
     - Bench ``+test=shared``, case refused_then_reset.
   * - S7
     - The plan gave the tile record's first word as 30 bits.
     - low
     - 24 bits: segment 7, word 5, bank 4 and row 8.
     - None needed.
   * - S8
     - The section "Size" still described eight queued tile records of 138 bits.
     - low
     - The section gives the new flat count and notes that its split by unit is of release 1.3.
     - The plan's size table and the run record of the rebuild.
   * - S9
     - Two sentences said too much: every tile spans at most nine segments, and a dropped line frees the line's segments.
     - low
     - Reworded: the bound holds for tiles of two or more lines, and a dropped line gives back the segments that it alone used.
     - None needed.
   * - V1
     - With write points inside segments, four tiles of 256 words held at ``T0`` span 36 segments, and a 4,000 ns hold loses a line at 505-byte lines four to a tile (a segment refused 3,931 ns after ``T0``) and at 248-byte lines eight to a tile (the free list empty just after the release). The bands had come from a model whose write points started at segment boundaries.
     - high
     - A tile of several lines takes at most 224 words, so it spans at most 8 segments. The model places write points at random words, and the plan's bands are derived again with it. 505-byte lines now go three to a tile at ``LINES_PER_TILE`` 4 and 248-byte lines seven at 8.
     - Sign-off's bench, ``+test=absorption_lines``: the worst swept phases with write points inside segments and two holds alone that lose lines where a tile may take 256 words. ``make release-cases`` shows those holds failing on release 1.4.
   * - V2
     - A frame end that finds its receiver's output queue full is dropped with no count, and its tile stays open until a later frame end.
     - high
     - The frame end waits in the receiver and goes into the queue ahead of the stream's next line start. A line header that comes meanwhile needs room for three entries.
     - Bench ``+test=directed``: the frame end right behind a line that fills the queues, and line headers swept behind a waiting frame end. ``make release-cases`` shows the first failing on release 1.4, and ``make frame-end-mutants`` the second failing on two faulty receivers.
   * - V3
     - The layout check measured starting utilization on the floorplan database, before the scan swap widens every flop, so the netlist that is placed starts 2.5 points higher than reported.
     - medium
     - The check reads the scan swap database: 60.5%, outside the two-point bar of the 56% target. The outline is fixed, so the miss is listed in ``signoff/pending`` and the README.
     - The layout check in CI, and its run with the pending row flipped.
   * - V4
     - Sign-off's bench held the absorption goal only at phases where its port-level bound passed, so the worst supported line ran only outside sign-off.
     - medium
     - A hold that loses no line shows at the ports that no word was refused before ``T0 + 4,000 ns``, so the bound is 4,000 ns there. Sign-off's bench runs the worst phases of the reference line, 248 and 505 bytes with write points inside segments, and their holds.
     - Sign-off's bench, ``+test=absorption`` and ``+test=absorption_lines``.
