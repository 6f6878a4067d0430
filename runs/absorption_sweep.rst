Absorption sweep
================

The absorption figure is now taken from the sustained workload state, as the plan's section "Figures" defines it. Every camera sends a line at its 6 Gbps peak and then blanks, at a fixed period that gives exactly 4 Gbps (3,200 ns for the 1,600-byte reference line), with acknowledges 1.0 us after each packet's end. Acknowledges then stop. From the commit of the eighth packet that is not acknowledged, every camera sends its lines back to back at 6 Gbps. The interval ends at the first ingress word of the earliest line that does not reach the egress intact, which the bench finds by checking every line against the reference model after acknowledges resume.

A phase is the start of each camera within one line period and the time at which acknowledges stop. ``scripts/absorption_sweep.py`` runs the bench once per phase (``+test=absorption_phase``), three at a time, and collects the figure of each run. We ran it with ``make absorption-sweep SWEEP_PHASES=300`` (random seed 1) on the RTL of commit cbcce70 with the bench of the landing that adds this record, and once before on the RTL of commit 630cd89. Both gave the same worst, median and best figures, since the later RTL change touches only the lost-line counts. The simulator was built with ``-O0`` to save compile time, and the bench runs reproduce the sweep's figures to 0.1 ns.

For each setting the sweep takes:

- aligned starts (every camera at offset 0), with 16 stop times per line period across a whole tile cycle, since tiles of ``n`` lines close together only once every ``n`` line periods;
- 300 random phases, each camera's offset uniform over one line period and the stop uniform over one tile cycle, after a warm-up of four line periods and at least 8 us.

Results
-------

.. list-table::
   :header-rows: 1

   * - Lines
     - ``LINES_PER_TILE``
     - Phases
     - Worst (ns)
     - Median (ns)
     - Best (ns)
     - Below 4,000 ns
     - Worst aligned (ns)
   * - 1,600 bytes RAW10
     - 1
     - 316
     - 2,140.8
     - 4,289.5
     - 4,312.2
     - 102
     - 2,154.0
   * - 1,600 bytes RAW10
     - 8
     - 316
     - 2,140.8
     - 4,289.5
     - 4,312.2
     - 102
     - 2,154.0
   * - 248 bytes RAW8
     - 8
     - 428
     - 4,098.5
     - 4,772.9
     - 5,457.6
     - 0
     - 4,115.5

The quota lets a tile take only one 1,600-byte line, so ``LINES_PER_TILE`` 8 behaves as 1 and reads the same at every phase. The worst phases are committed in the bench, as offsets and stop in ns from the base time:

.. list-table::
   :header-rows: 1

   * - Run
     - Lines
     - Phase
     - Figure (ns)
   * - ``+test=absorption``
     - 1,600 bytes, aligned
     - 0, 0, 0, 0, stop 14,000
     - 2,154.0
   * - ``+test=absorption``
     - 1,600 bytes, at 1 and 8
     - 1,802.1, 2,089.9, 1,591.1, 1,582.5, stop 15,553.5
     - 2,140.8
   * - ``+test=absorption_lines``
     - 248 bytes, aligned
     - 0, 0, 0, 0, stop 9,860
     - 4,115.5
   * - ``+test=absorption_lines``
     - 248 bytes
     - 382.2, 291.4, 311.7, 494.2, stop 10,509.8
     - 4,098.5

The bench prints ``FIGURE absorption_ns 2140.8`` and ``FIGURE absorption_ns 4098.5``, so the figure is 2,140.8 ns, short of the 4 us goal. At the worst phases the earliest line lost is the next line that a camera starts after the window fills, about 2.1 us later, and the plan's estimate model gives about 2.1 us for the reference line as well. The reference line lies outside the specification's supported set for absorption. The worst supported line, 248 bytes at ``LINES_PER_TILE`` 8, meets the goal at every phase swept.

The continuous-peak case (all four cameras back to back at 6 Gbps from the start, acknowledges stopped at 4,880 ns) stays in ``+test=absorption_lines`` as a limit of the design. It reads 3,484.9 ns with the new end point, where R8 read 3,605.0 ns at the last word of the first dropped line.

Lost-line counts
----------------

Each absorption run also reads ``DROPPED_LINES`` of every stream throughout the stall. A read begun more than 751.3 ns after a lost line's last word (100 ns for the receiver's output queue and the pool's write queue, 11.3 ns of counter delay and 640 ns of copy age) must count that line, and no read may count more lines than have lost their header by then. ``+test=drop_count`` adds one read after the cameras stop and before acknowledges resume, at a phase where the frozen RTL counted its lost lines only after acknowledges resumed, and at the worst phase above. The sweep makes that extra read at every phase.

On commit 630cd89, which counts a header loss at the receiver, every phase of the sweep failed the extra read by one line per stream::

   BENCH FAIL at 33575.428 ns (core cycle 35673): late count phase: DROPPED_LINES[0] read 3 in a read begun at 27359.1 ns, but stream 0 had lost 4 lines by then, 4 of them ending more than 751.3 ns before the read

The missing line was the first that each stream lost. Its header found room in the receiver, but its words then met a queue that stood still behind the full tile queue, and the receiver dropped it for room. That drop reached the counter only when its line end left the pool's write queue after acknowledges resumed. The header losses of the following lines were counted within a few ns, which kept the reads during the stall at or above the lines owed, so only the final read showed the gap. With commit cbcce70, in which the receiver also counts its drops for room, all 1,060 phases pass and so does ``+test=drop_count``.

.. list-table::
   :header-rows: 1

   * - ``+test=drop_count``
     - RTL 4e6194a (frozen)
     - RTL 630cd89
     - RTL cbcce70
   * - Reads during the stall
     - fail, e.g. ``DROPPED_LINES[3]`` reads 0 with one line owed
     - pass
     - pass
   * - Read before acknowledges resume
     - not judged, since the check stops at a stream's first failing read
     - fail, one line short on each stream
     - pass

``make drop-count-frozen`` builds the bench on the frozen RTL and passes only if the check fails there.

Sustained workload
------------------

``+test=workload`` now offers 4.4 Gbps on each camera, each line at 6 Gbps followed by its blanking, with acknowledges 1.0 us after each packet. A backlog growing at 1% of the offer makes each line wait 1.01% of the line period longer than the one before. The bench measures ``ceil(2 x 150 ns / (0.0101 x period)) + 1`` lines after two warm-up lines, so that such a backlog adds twice the 150 ns spread of a steady run, and it fails a camera whose latency grows by more than half of that. The reference line runs first, since power takes its activity from this run.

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

``FIGURE sustained_gbps`` is the lower sum, 17.58. ``make bench-long`` repeats the run with 120 measured lines outside CI. The reference line stays at 17.60 Gbps with its latency within 439 to 896 ns. At 1,376 bytes it reads 17.57 Gbps, and the latency of cameras 1 and 2 grows by about 690 ns over the 120 lines, within the 1,503 ns that the check then allows. That is a backlog of about 0.2% of the offer, so 1,376 bytes carries the offer with a little less than 10% margin. ``make workload-unsupported`` runs the same checks on 1,280-byte lines, which the window cannot carry, and passes only if they fail (the latency of three cameras grows by about 2.3 us in 13 lines).

Not run
-------

- The sweep samples phases. A worse phase can exist between the ones sampled.
- The bench cannot tell a line lost at its header from one dropped for room after its header, so the bound is checked from a lost line's last word and not from its header.
