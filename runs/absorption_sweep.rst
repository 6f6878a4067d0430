Absorption sweep
================

The absorption figure starts from the sustained workload state, as the plan's section "Figures" defines it. Every camera sends a line at its 6 Gbps peak and then blanks, at a fixed period that gives exactly 4 Gbps (3,200 ns for the 1,600-byte reference line), with acknowledges 1.0 us after each packet's end. Acknowledges then stop. From the commit of the eighth packet that is not acknowledged (``T0``), every camera sends its lines back to back at 6 Gbps.

The figure now ends at the first ingress word that the block refuses while the stall lasts (12 us at most). The ports do not show where that happens, so the bench watches the three points inside the block where a stall makes it refuse ingress:

- ``rx_header``, a line start that finds no room in the receiver's output queue for its LINE_START and LINE_END (``header_lost``);
- ``rx_word``, a payload word that finds that queue full (``room_drop``);
- ``pool_segment``, a segment request that finds the pool's free list empty (``pool_drop``).

Each event is mapped back to the refused ingress word and timed by the ``csi_clk`` edge that sampled it. The receiver events are exact. A pool event is mapped through the stream's write grants since the line start to the 64-bit word that needed the segment, and then to the ingress word that holds its first byte. That is exact for RAW8 and at most one ingress word early for RAW10 and RAW12, where the pixel group of that byte can start in the word before. Every run also checks that the lines the monitor saw refused are exactly the lines that never reached the host. The start of the earliest line that the endless stall loses, the end point used up to release 1.3, is still printed as a note.

At every phase the bench also runs the hold, after a restart. Acknowledges stay stopped for exactly 4,000 ns from ``T0`` (to the next ``clk_core`` cycle). Then every packet sent is acknowledged, and each later packet 1.0 us after its last word. Each camera finishes its line in progress at 6 Gbps and starts its next line one workload line period after the start of that line, and keeps that period. The cameras run until every line begun before the release has left the egress and for two tile cycles more, then close the frame, and the block drains. Every line must reach the egress intact against the reference model and ``DROPPED_LINES`` must read 0 on every stream.

What was run
------------

``scripts/absorption_sweep.py`` runs ``+test=absorption_phase`` once per phase, which prints the figure, the first refusal, the old end point and the hold's result. We ran::

   make absorption-sweep BENCH_BUILD=build/bench_abs SWEEP_JOBS=6 SWEEP_PHASES=14000

on the RTL of commit fd6cbb2, unchanged, with the bench of the landing that adds this record, built with Verilator's default options. The 42,160 phases took 48.5 minutes on six jobs (about 0.4 s each). Every phase measured, so the target passed. For each setting the sweep takes aligned starts with 16 stop times per line period across a whole tile cycle (16 stops for the reference line, 128 for 248-byte lines at ``LINES_PER_TILE`` 8), and 14,000 random phases, each camera's offset uniform over one line period and the stop uniform over one tile cycle. The random seed is 1, as in the sweep of release 1.3, so its 300 phases are among these.

Results
-------

.. list-table:: Before: RTL fd6cbb2
   :header-rows: 1

   * -
     - 1,600 bytes, ``LINES_PER_TILE`` 1
     - 1,600 bytes, ``LINES_PER_TILE`` 8
     - 248 bytes, ``LINES_PER_TILE`` 8
   * - Phases
     - 14,016
     - 14,016
     - 14,128
   * - Figure, worst (ns)
     - 4,191.6
     - 4,191.6
     - 4,105.0
   * - Figure, median (ns)
     - 4,912.6
     - 4,912.6
     - 4,782.7
   * - Figure, best (ns)
     - 5,833.1
     - 5,833.1
     - 5,484.8
   * - Figure below 4,000 ns
     - 0
     - 0
     - 0
   * - Worst aligned (ns)
     - 4,204.8
     - 4,204.8
     - 4,122.0
   * - Refused first at the worst figure
     - ``pool_segment``, stream 2 line 6
     - ``pool_segment``, stream 2 line 6
     - ``pool_segment``, stream 1 line 36
   * - Holds losing a line
     - 1,650
     - 1,650
     - 6
   * - Worst failing hold, first lost line
     - stream 3 line 6, from 2,156.8 ns, 4 lines lost
     - stream 3 line 6, from 2,156.8 ns, 4 lines lost
     - stream 1 line 32, from 4,267.8 ns, 3 lines lost
   * - Refused first at the worst failing hold
     - ``pool_segment`` at 4,204.8 ns
     - ``pool_segment`` at 4,204.8 ns
     - ``rx_word`` at 4,361.9 ns
   * - Old end point, worst (ns)
     - 2,140.8
     - 2,140.8
     - 4,098.5

Times of a hold are from ``T0``. The worst failing hold is the one whose first lost line starts earliest, and on a tie the one that loses most lines. The quota lets a tile take only one 1,600-byte line, so ``LINES_PER_TILE`` 8 reads the same as 1 at every phase.

With the new end point the figure is above 4 us at every phase swept, and the bench prints ``FIGURE absorption_ns 4191.6``. At the reference line the first refusal is always a ``pool_segment`` or an ``rx_word`` (5,567 and 8,449 phases), never a line start. At the worst phase the line that the old end point counted, which starts 2,140.8 ns after ``T0``, is refused only at its seventh segment, 4,191.6 ns after ``T0``.

The hold does not follow the figure. At the reference line 1,650 phases (11.8%) lose lines, although their figures read 4,191.6 to 5,051.9 ns. There are two causes:

- At 1,648 phases a line starts 1.3 to 2.0 us after the release and its words find the receiver's queue full 94 to 113 ns later. The queue stands behind the pool's line events, which the full tile queue holds back while it drains at the window's pace. This is the case of the review of release 1.3 (P9), with the line start at 1,343.7 ns after the release that it estimated at 1,344 ns.
- At the aligned stops 14,000 and 14,200 ns all four streams ask for the seventh segment of lines that started 2,156.8 ns after ``T0`` in the same few cycles, about 222 ns after the release (the refused word itself was sampled 204.8 ns after it). By then the packer has returned three segments (57, 121 and 191 ns after the acknowledge), so streams 0 to 2 take them and stream 3 finds the free list empty. The next segment comes back 34 ns later. This is the mechanism of P13, here at the reference line. The return times come from a probe of the pool's free list in one run, not from the sweep.

The worst supported line meets the figure at every phase, but 6 of its 14,128 holds lose 1 to 3 lines. In each the first refusal is an ``rx_word`` 94 to 113 ns after a line start 268 to 2,247 ns after the release, the signature of the first cause. The monitor does not watch the tile queue itself, so that cause is inferred from where the line was refused.

The old end point reads 2,140.8 ns at the reference line and would have put 4,829 phases below 4 us. At 248 bytes it reads 4,098.5 ns, 6.5 ns below the figure. There the refused segment is the lost line's first, so the two end points differ only by one ingress word and by the old one's use of the time a word is driven rather than the edge that samples it.

After the change: RTL aac9d9c
-----------------------------

The same sweep, with the same settings, phases and seed, ran again on the RTL of commit aac9d9c, in which a stream's lines share segments and the tile queue holds eleven tiles, with the bench of commit 96b1ddb (the probes were then hierarchical references, the same points as the bound probes of ``make bench-probes``). The 42,160 phases took 48 minutes on six jobs, and every phase measured.

.. list-table:: Before (RTL fd6cbb2) and after (RTL aac9d9c)
   :header-rows: 1

   * -
     - 1,600 bytes, before
     - 1,600 bytes, after
     - 248 bytes, before
     - 248 bytes, after
   * - Figure, worst / median / best (ns)
     - 4,191.6 / 4,912.6 / 5,833.1
     - 4,388.3 / 5,788.0 / 6,394.0
     - 4,105.0 / 4,782.7 / 5,484.8
     - 4,135.2 / 4,858.9 / 5,536.7
   * - Figure below 4,000 ns
     - 0
     - 0
     - 0
     - 0
   * - Refused first at the worst figure
     - ``pool_segment``
     - ``rx_word``, stream 1 line 7
     - ``pool_segment``
     - ``pool_segment``, stream 1 line 36
   * - Worst phase of the figure
     - 1,802.1, 2,089.9, 1,591.1, 1,582.5, stop 15,553.5
     - aligned, stop 14,400
     - 382.2, 291.4, 311.7, 494.2, stop 10,509.8
     - the same
   * - Holds losing a line
     - 1,650 of 14,016
     - 0 of 14,016
     - 6 of 14,128
     - 0 of 14,128
   * - Old end point, worst (ns)
     - 2,140.8
     - 2,577.5
     - 4,098.5
     - 4,098.5

``LINES_PER_TILE`` 8 reads the same as 1 at the reference line before and after. No hold loses a line at any of the 42,160 phases, and the figure's worst rises by 196.7 ns at the reference line and 30.2 ns at 248-byte lines. The first refusal at the reference line's worst phase is now a receiver word behind the full pool, not a segment request, since the pool has no rounding left to lose.

The start of the earliest line that an endless stall loses, which is what the bench that sign-off runs prints as its figure (it may not reach inside the design, so it takes that start as a lower bound of the first refused word), reads below 4,000 ns at 1,122 of the 14,016 reference-line phases, down to 2,577.5 ns, while the figure itself stays at 4,388.3 ns or more there. Those lines start early in the stall and lose only later words, after 4 us. At the committed phases the lower bound reads 4,290.5 ns (reference line) and 4,098.5 ns (248 bytes).

The reference line's worst phase is now aligned starts with the stop at 14,400 ns (4,388.3 ns), and commit 62de1de moves both aligned reference-line runs of the bench there from 14,000 ns. ``make bench-probes`` on 62de1de then reads 4,388.3 ns and 4,135.2 ns, and the bench that sign-off runs still prints 4,290.5 ns and 4,098.5 ns as its lower bound (the aligned phase's lower bound is 4,291.5 ns).

Committed phases
----------------

The worst phases are committed in the bench as offsets and stop in ns from the base time. Every run takes the figure and then the hold. The figures and holds in the table are those of RTL fd6cbb2, before the change.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Phase
     - Figure (ns)
     - Hold
   * - ``+test=absorption``
     - 1,600 bytes at 1 and at 8, aligned (worst aligned and worst failing hold)
     - 0, 0, 0, 0, stop 14,000 (14,400 from commit 62de1de, the after-sweep's worst)
     - 4,204.8
     - loses 4 lines
   * - ``+test=absorption``
     - 1,600 bytes at 1 and at 8 (worst figure)
     - 1,802.1, 2,089.9, 1,591.1, 1,582.5, stop 15,553.5
     - 4,191.6
     - loses 2 lines
   * - ``+test=absorption_lines``
     - 248 bytes at 8, aligned (worst aligned)
     - 0, 0, 0, 0, stop 9,860
     - 4,122.0
     - pass
   * - ``+test=absorption_lines``
     - 248 bytes at 8 (worst figure)
     - 382.2, 291.4, 311.7, 494.2, stop 10,509.8
     - 4,105.0
     - pass
   * - ``+test=absorption_lines``
     - 248 bytes at 8 (worst failing hold)
     - 243.7, 260.8, 312.1, 230.3, stop 10,034.7
     - 4,542.6
     - loses 3 lines

On RTL fd6cbb2 both absorption runs therefore fail, as the hold must make them fail. On RTL aac9d9c both pass (``make bench-probes``: 4,404.3 ns and 4,135.2 ns, every hold kept). ``+test=absorption`` prints ``FIGURE absorption_ns 4191.6`` and ``+test=absorption_lines`` prints ``FIGURE absorption_ns 4105.0``. The continuous-peak case stays in ``+test=absorption_lines`` as a limit of the design, without a hold. It now reads 3,491.4 ns, where the old end point read 3,484.9 ns.

Some lines of the logs, from the worst reference phase and the worst failing hold at 248 bytes::

   LOG 37104.0 ns: sweep: window full at 16800.4 ns, first refused word at pool_segment stream 2 line 6, sampled at 20992.1 ns
   LOG 37104.0 ns: sweep: endless stall loses line 6 of stream 2 from 2140.8 ns
   BENCH FAIL at 78441.490 ns (core cycle 83342): sweep hold: 4000 ns hold loses 2 lines, the first line 7 of stream 2 from 5343.7 ns after T0, first refused at rx_word stream 2 line 7 5456.6 ns after T0, DROPPED_LINES read 0 1 1 0
   SWEEP absorption_ns 4542.6 window_ns 10565.1 drop_delay_ns 80.7 refused rx_word stream 0 line 33 old_ns 4434.4 hold lost 3 stream 1 line 32 at_ns 4267.8 refused rx_word at_ns 4361.9

With ``+debug`` the bench lists each refusal. At the worst reference phase the endless stall refuses, in order::

   LOG 21009.9 ns: refusal pool_segment, stream 2 line 6 word 384 sampled at 20992.1 ns
   LOG 21415.6 ns: refusal rx_word, stream 0 line 7 word 19 sampled at 21413.7 ns
   LOG 21506.9 ns: refusal pool_segment, stream 1 line 6 word 384 sampled at 21489.0 ns
   LOG 23459.9 ns: refusal rx_header, stream 0 line 8 word 0 sampled at 23458.0 ns

Word 384 carries byte 1,535, the start of the RAW10 group that holds byte 1,536, the first byte of the seventh segment.

Lost-line counts
----------------

Each absorption run also reads ``DROPPED_LINES`` of every stream throughout the stall. A read begun more than 751.3 ns after a lost line's last word (100 ns for the receiver's output queue and the pool's write queue, 11.3 ns of counter delay and 640 ns of copy age) must count that line, and no read may count more lines than have lost their header by then. ``+test=drop_count`` adds one read after the cameras stop and before acknowledges resume, at a phase where the frozen RTL counted its lost lines only after acknowledges resumed, and at the worst phase of release 1.3. The sweep makes that extra read at every phase, and all 42,160 passed it.

On commit 630cd89, which counted only header losses at the receiver, every phase of the sweep of release 1.3 failed the extra read by one line per stream::

   BENCH FAIL at 33575.428 ns (core cycle 35673): late count phase: DROPPED_LINES[0] read 3 in a read begun at 27359.1 ns, but stream 0 had lost 4 lines by then, 4 of them ending more than 751.3 ns before the read

The missing line was the first that each stream lost. Its header found room in the receiver, but its words then met a queue that stood still behind the full tile queue, and the receiver dropped it for room. That drop reached the counter only when its line end left the pool's write queue after acknowledges resumed. Commit cbcce70, in which the receiver also counts its drops for room, passes. ``make drop-count-frozen`` builds the bench on the frozen RTL and passes only if the check fails there, and it still does with this bench.

Sustained workload
------------------

``+test=workload`` offers 4.4 Gbps on each camera, each line at 6 Gbps followed by its blanking, with acknowledges 1.0 us after each packet. A backlog growing at 1% of the offer makes each line wait 1.01% of the line period longer than the one before. The bench measures ``ceil(2 x 150 ns / (0.0101 x period)) + 1`` lines after two warm-up lines, so that such a backlog adds twice the 150 ns spread of a steady run, and it fails a camera whose latency grows by more than half of that. The reference line runs first, since power takes its activity from this run.

.. list-table::
   :header-rows: 1

   * - Lines
     - Measured lines
     - Latency bound (ns)
     - Cameras 0 to 3 (Gbps)
     - Sum (Gbps)
   * - 1,600 bytes, ``LINES_PER_TILE`` 1, every 2,909.1 ns
     - 12
     - 161.6
     - 4.400, 4.400, 4.399, 4.402
     - 17.60
   * - 1,376 bytes, ``LINES_PER_TILE`` 1, every 2,501.8 ns
     - 13
     - 151.6
     - 4.400, 4.388, 4.402, 4.388
     - 17.58

``FIGURE sustained_gbps`` is the lower sum, 17.58, unchanged by this bench. ``make bench-long`` repeats the run with 120 measured lines outside CI, and ``make workload-unsupported`` runs the same checks on 1,280-byte lines, which the window cannot carry, and passes only if they fail.

Not run
-------

- The sweep samples phases, and a worse phase for the figure or the hold can lie between the ones sampled.
- Of the supported set only 248 bytes at ``LINES_PER_TILE`` 8 and 505 bytes at four lines a tile were swept (the section below). The other lengths of the set were not, and of 497 to 504 bytes, which the model does not support, only 497 bytes over 164 phases.
- The continuous-peak case has no hold, since it is a limit of the design and not the workload.
- The hold ends two tile cycles after the backlog has left the egress. A loss later than that would not be seen.
- A pool refusal of RAW10 or RAW12 can be timed up to one ingress word early, 3.8 to 7.5 ns at 6 Gbps.

Worst supported line at four lines a tile
-----------------------------------------

The plan's section "Supported line lengths" gives 492 to 512 bytes at four lines a tile as the estimate model's worst supported band (4,139 ns), from a sweep that took 492, 496 and 512 bytes in it. We ran the model at every length of the band with the plan's settings::

   python3 model/estimate.py --whole-tile --shared-segments --tile-queue-depth 11 --reference-sets 0 \
     --lengths 492:4,493:4,...,512:4

Each length took aligned starts and 48 random start sets with 80 stop times, 3,920 phases:

.. list-table::
   :header-rows: 1

   * - Line length (bytes)
     - Worst figure (ns)
     - Holds that lose a line
   * - 492 to 494
     - 4,139
     - 0
   * - 495, 496
     - 4,171
     - 0
   * - 497, 498
     - 3,936
     - 199, 186
   * - 499 to 502
     - 3,963
     - 132 to 162
   * - 503, 504
     - 3,989
     - 93, 101
   * - 505, 506
     - 4,107
     - 0
   * - 507 to 510
     - 4,139
     - 0
   * - 511, 512
     - 4,171
     - 0

The model therefore supports 492 to 496 and 505 to 512 bytes at four lines a tile, not the whole band, and the pool runs out of bytes first at every length. We swept 505 bytes, whose worst figure (4,106.7 ns, the same as 506 bytes) is the lowest of the lengths that the model supports. The case library has a 505-byte kind for it, appended after the older kinds so that their payloads stay the same.

``scripts/absorption_sweep.py`` now counts the quota in 64-bit words, ``n * ceil(L / 8) <= 256``, as the design does, where it counted whole segments before. No setting that the sweep takes changes with it. The reference line stays at one line a tile, 248 bytes at eight and 505 bytes at four. We ran::

   python3 scripts/absorption_sweep.py --bench BUILD/probes_o0/obj/Vvsb_tb --out BUILD/sweep --jobs 3 \
     --phases 14000 --seed 1 --set 505:4

on the build of ``make bench-probes`` (Verilator with ``-CFLAGS -O0``), with the RTL of commit aac9d9c, unchanged, and the bench of the landing that adds this section. The 14,064 phases (64 aligned stops across a tile cycle and 14,000 random phases) took 169 minutes on three jobs, and every phase measured. ``make absorption-sweep`` now takes ``--set 505:4`` beside its other settings.

.. list-table:: 505 bytes, ``LINES_PER_TILE`` 4, RTL aac9d9c
   :header-rows: 1

   * - Result
     - Value
   * - Phases
     - 14,064
   * - Figure, worst / median / best (ns)
     - 4,086.2 / 4,876.8 / 5,819.0
   * - Figure below 4,000 ns
     - 0
   * - Worst aligned (ns)
     - 4,106.9, stop 9,893.8
   * - Refused first at the worst figure
     - ``pool_segment``, stream 0 line 17, at the line's byte 256
   * - Worst phase of the figure
     - 648.5, 311.5, 369.7, 293.9, stop 10,526.6
   * - Holds losing a line
     - 0 of 14,064
   * - Old end point, worst (ns)
     - 3,744.6, below 4,000 ns at 611 phases

The figure is above 4 us at every phase and no hold loses a line, so the bench supports 505 bytes at four lines a tile. The worst figure comes from a single random phase (the next is 4,105.0 ns). It lies 20.5 ns below the model's worst and 49.0 ns below the 248-byte figure of the committed phases (4,135.2 ns). That phase and the worst aligned stop are committed as ``+test=absorption_supported``, a run of ``make bench-probes`` only, which reads 4,086.2 ns with both holds kept. The bench that sign-off runs would print the lower bound there, 3,744.6 ns, so the run needs the probes and fails without them. Every first refusal is a pool segment request. At the worst phase stream 0 is refused a segment at byte 256 of a line that started 3,744.6 ns after ``T0``. As at the reference line, the old end point reads lower than the figure because such a line starts before 4 us and loses only later words. Some lines of the worst phase's log::

   LOG 32925.1 ns: sweep: window full at 12644.1 ns, first refused word at pool_segment stream 0 line 17, sampled at 16730.3 ns
   LOG 32925.1 ns: sweep: endless stall loses line 17 of stream 0 from 3744.6 ns
   LOG 73141.1 ns: sweep hold: 4000 ns hold loses no line
   SWEEP absorption_ns 4086.2 window_ns 12644.1 drop_delay_ns 0.0 refused pool_segment stream 0 line 17 old_ns 3744.6 hold pass

We also ran 497 bytes on the same build, with the library's 505-byte kind generated at 497 bytes in the build folder, over the 64 aligned stops and 100 random phases (seed 1). The figure reads 3,894.2 ns at worst, 12 of the 164 phases read below 4,000 ns, and 14 holds lose a line, each first refused at a pool segment request. The bench agrees with the model that 497 bytes is not supported.

That run first found a fault of the bench. At one phase a line of stream 3 that started just after the stall's end found segments, which other streams had just given back, and then waited in an open tile that nothing closed. The bench counted it as lost::

   BENCH FAIL at 32376.339 ns (core cycle 34399): sweep: DROPPED_LINES[3] read 11 in a read begun at 26123.1 ns, but stream 3 had lost 12 lines by then, 12 of them ending more than 751.3 ns before the read
   BENCH FAIL at 32376.339 ns (core cycle 34399): sweep: refusal monitor disagrees with the host on 1 lines, first stream 3 line 29 (    lost, refused at none)

The endless stall now ends with a frame end on every stream, as the hold already did. The phase then measures with the same figure (4,570.9 ns), and the committed runs still read 4,388.3 ns and 4,135.2 ns. A tile of the reference line closes at its own line end, and no phase of the 248-byte sweep met the fault.

Write points inside segments: release 1.4 and RTL 84455f3
---------------------------------------------------------

Every phase above starts from a core reset, so each stream's write point starts at a segment's start, and a 505-byte line (64 words) never starts inside a segment. Traffic of other lengths leaves the write point at any word. With ``--inside`` each phase first sends each stream lines of 31 and 8 words, read out before the workload, which leave its write point at a random word of a segment, and checks that they all arrive. We ran::

   python3 scripts/absorption_sweep.py --bench <probe bench, -O0> --jobs 3 --phases 200 --seed 1 --inside \
     --set 1600:1 --set 1600:8 --set 248:8 --set 505:4

on the RTL of commit 84455f3 (a tile takes at most 224 words) with the bench of 62b6554, and with ``--set 248:8 --set 505:4 --quota-words 256`` on release 1.4's RTL (ba13ef1). Each setting takes its aligned stop times and 200 random phases, fewer than the 14,000 above, so its worst phase is a coarser upper bound.

.. list-table::
   :header-rows: 1

   * - RTL, setting
     - Phases
     - Figure, worst / median (ns)
     - Port-level bound, worst (ns)
     - Holds that lose a line
   * - ba13ef1, 505:4 (four lines a tile)
     - 164
     - 3,779.4 / 4,663.2
     - 3,409.6
     - 11
   * - ba13ef1, 248:8 (eight)
     - 228
     - 3,994.0 / 4,738.4
     - 3,761.6
     - 10
   * - 84455f3, 505:4 (three)
     - 248
     - 4,197.3 / 5,179.9
     - 4,098.5
     - 0
   * - 84455f3, 248:8 (seven)
     - 312
     - 4,340.3 / 5,016.6
     - 4,098.5
     - 0
   * - 84455f3, 1600:1 and 1600:8
     - 216 each
     - 4,388.3 / 5,651.4
     - 4,000.0
     - 0

On release 1.4 every failing hold was first refused at a pool segment request, at 505 bytes before the release (3,913.0 ns after ``T0`` at the worst failing hold, 3,834.0 ns at the hold alone below) and at 248 bytes just after it (4,009.0 ns), where the free list is empty before the first returned segment. The port-level bound is the bench's figure without probes: the start of the earliest line that the endless stall loses, or 4,000 ns where that start is earlier and the hold of the same phase loses no line. At the reference line it is 4,000 ns at 31 phases whose earliest lost line starts as early as 2,886.2 ns while the first refused word comes after 4,388 ns.

The bench that sign-off runs keeps, with write points inside segments, the worst phases of this sweep: aligned starts at 14,400 ns with words 5, 0, 30, 6 for the reference line at ``LINES_PER_TILE`` 1 and 8, aligned starts at 9,023.0 ns with words 29, 0, 12, 31 for 248 bytes, and aligned starts at 8,000.0 ns with words 25, 24, 3, 30 for 505 bytes. It also runs two holds alone that lose lines on release 1.4: 505 bytes at ``LINES_PER_TILE`` 4 with the four cameras' line starts 93, 238, 86 and 113 ``csi_clk`` cycles apart and every write point at word 31, and 248 bytes at 8 with aligned starts at 9,891.0 ns and words 17, 12, 13, 18. ``make release-cases`` shows both failing on ba13ef1's RTL with the bench held to 256-word tiles. With probes the bench reads 4,388.3 ns and 4,197.3 ns, and without them 4,290.5 ns and 4,100.4 ns.
