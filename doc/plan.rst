Braeburn-VSB plan
=================

``vsb`` is the four-camera CSI-2 to USB3 bulk bridge of the machine-vision chip. It is one flat ASAP7 block of about 65,000 cells (section "Size") with fourteen fakeram_256x64 macros: ten pool banks and four retry banks. Four receivers unpack RAW8, RAW10 and RAW12 lines into a shared line pool. A tiler groups whole lines into tiles, and a packer sends each tile as USB3 Vision leader, payload and trailer bulk packets, which a retry buffer holds until the link layer acknowledges them. What is seen at the ports and ring registers is in the Braeburn-VSB interface. This note is the specification of everything inside.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - Receiver (x4)
     - ``vsb_csi_rx``
     - ``clk_qtr``
     - header ECC, payload CRC-16, unpack, 64-bit pool entries, error counters
   * - Pool
     - ``vsb_pool``, ``vsb_pool_xbar``
     - ``clk_half``
     - segment lists, free list, bank crossbar, tile read engine, drop counters
   * - Tiler
     - ``vsb_tiler``
     - ``clk_half``
     - open tiles, tile rules, timestamp, tile queue
   * - Packer
     - ``vsb_packer``
     - ``clk_core``
     - leader, payload and trailer packets, CRC-32
   * - Retry buffer
     - ``vsb_retry``
     - ``clk_core``
     - eight 1 KB slots in four macros, descriptor table, acknowledge and replay
   * - Egress
     - ``vsb_egress``
     - ``clk_core``
     - two-entry skid buffer and output registers
   * - Ring node
     - ``vsb_ring``
     - ``clk_ring``
     - ring frames, registers, configuration and status crossings
   * - Clocks
     - ``vsb_clkgen``
     - ``clk_core``
     - divide by 2 and 4, phase signals, test clock muxes, ``csi_clk``
   * - Resets
     - ``vsb_rstgen``
     - ``clk_core``
     - reset synchronizers and the core reset sequence
   * - Wrappers
     - ``vsb_sram``, ``vsb_clk_gate``, ``vsb_clk_mux``, ``vsb_clk_buf``, ``vsb_sync``
     -
     - the only modules that name kit cells or macros

Data flow
---------

A receiver turns each CSI-2 line into pool entries: a line start, the line's pixel bytes in 64-bit words, and a line end that says whether the line was good. It hands them to the pool over a valid/ready link (``clk_qtr`` to ``clk_half``). The pool writes the words into the segments of the stream's list and passes line starts and line ends to the tiler in order, behind the line's last word. A line end that reports a bad line, or a line that runs out of segments, gives back at once the segments that the line alone used, so a descriptor never reaches the tiler for a line whose data is not all in the pool.

The tiler opens a tile at the first line of a stream and closes it by the tile rules of the Braeburn-VSB interface (section "Tile rules"). Closed tiles wait in a queue. The pool's read engine takes one tile at a time, walks its segments and sends the packer a tile descriptor and then the tile's words (``clk_half`` to ``clk_core``) against credits. The packer returns each segment once it has taken the segment's last word, and the pool puts it back on the free list.

The packer builds the leader, the payload packets and the trailer, and passes each packet's payload to the retry buffer with its header fields and CRC. The retry buffer commits the packet to a free slot, gives it the next sequence number, writes its payload into the slot as it passes, and sends the header words, payload and CRC on to the egress. Acknowledges release slots, and a retry replays the held packets from the descriptor table and the slot memory.

Pool
----

Segments and banks
~~~~~~~~~~~~~~~~~~

The pool holds ``NUM_BANKS`` x 256 words of 64 bits, cut into ``NUM_BANKS * 8`` segments of 32 words (256 bytes). Segment ``s`` covers global words ``32s`` to ``32s + 31``. Global word ``g`` lies in bank ``g mod NUM_BANKS`` at row ``floor(g / NUM_BANKS)``, so consecutive words of a stream go to consecutive banks. Each segment's base bank and row come from a constant table indexed by ``s``; the next word's bank is the current bank plus one, and the row steps when the bank wraps to 0.

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - Segments
     - Pool bytes
     - Tile quota (segments)
   * - 8
     - 64
     - 16,384
     - 4
   * - 9
     - 72
     - 18,432
     - 6
   * - 10
     - 80
     - 20,480
     - 8

The quota is ``QUOTA = floor((NUM_BANKS * 2048 - 12000) / 1024)`` segments: the pool less the 12,000 bytes that four cameras at 6 Gbps send in 4 us, shared by four open tiles. Since lines share segments, a tile can start inside the segment that its stream's previous tile ends in. A tile of several lines therefore takes at most ``(QUOTA - 1) * 32`` words, 224 at ten banks, so that it spans at most ``QUOTA`` segments wherever it starts. The block is built and supported with ``NUM_BANKS = 10`` only. With fewer banks the quota shrinks and fewer lines fit a tile, so the carried lengths and the absorption derived below do not hold. At eight banks, for example, 600-byte lines at ``LINES_PER_TILE`` 8 go one to a tile, three packets a line, and the window then carries about 11 Gbps of the 16 Gbps workload.

The line lengths for which the pool absorbs a stalled window, and those that the window carries, are derived in the section "Supported line lengths".

Lists
~~~~~

One next-pointer table of ``NUM_BANKS * 8`` entries holds every list: the free list and one chain per stream. The lines of a stream follow one another in its chain word by word. A line starts at the next 64-bit word after its stream's last kept line, inside that line's last segment while the segment has room, and takes a new segment from the free list each time it reaches a segment's end. The macros have no write mask, so a line never starts inside a word that an earlier line holds. That costs at most 7 bytes a line, the same as the tile's 8-byte line padding.

Per stream the pool keeps:

- the write point: segment, word, bank and row of the next word;
- the keep point: the write point just after the last kept line, in that line's last segment;
- the line's first word, which goes to the tiler with the line start;
- the first segment that the line alone uses, if it has one.

A good line end makes the write point the keep point. If the line began in a new segment, the line end also links the last kept segment to it, but only while that segment is still held. A kept line that ends at word 31 leaves its segment to be returned by the tile that reads that word, and once the return has arrived the next line's end links nothing, since that line's tile starts at its own first word. A line that shares a tile with the line before it always finds the segment held, because a tile is read only after its last line end. A line that began inside the kept segment is already in the chain. A line end reaches the tiler only after its link is written, so the read engine never follows a link that is still waiting. A dropped line (a bad line end, or no free segment for its next word) moves the write point back to the keep point and splices the segments that it alone used onto the free list as one chain. A line that never left the kept segment gives nothing back. The next line then writes over the dropped line's words.

The list manager makes one table operation per ``clk_half`` cycle (allocate, link, free a chain, free one returned segment), chosen round robin among the five requesters (four streams and the returned segments). A line start inside the kept segment takes its cycle but changes no entry. A request is refused only when the free list is empty in the cycle that it is served, even if a returned segment waits for its turn, so which of several streams gets the last free segment depends on the round robin's state.

Crossbar
~~~~~~~~

Five requesters share the banks: the four write queues and the read engine. Each bank grants one requester per ``clk_half`` cycle, round robin. The crossbar registers each request, arbitrates and drives the bank's pins in one cycle, and takes the bank outputs through a ``NUM_BANKS``-to-1 mux into a register in the next. Each write queue holds four entries, and its ``ready`` to the receiver drops when fewer than two are free.

Read engine
~~~~~~~~~~~

The read engine takes the tile at the head of the tile queue and sends the packer, over the link of the section "Multi-rate links", three descriptor entries and then ``line_count * ceil(WC / 8)`` data entries. It starts at the tile's first word, which the pool recorded at the first line's start, and walks the chain, following the next pointer after each segment's word 31. The lines of a tile lie word after word, so a line end does not move the walk to a new segment. It sends an entry only with a credit in hand.

Each data entry carries its segment number, and the entry of a segment's word 31 carries the return flag, so a segment goes back to the free list once its last word has been read for the egress. Every other word of it has been read by then, or was written by a dropped line and then written over, since a stream's lines are read in order. The segment that holds a stream's next write word has not had its last word written, so it is never returned, and a tile that ends inside a segment leaves that segment to the stream's next tile.

Tiler
-----

The tiler keeps one open tile per stream, with its frame, first line, line count, word count, data type, pixel count, first word and timestamp. The first word is the segment, word, bank and row at which the tile's first line starts in the pool (24 bits: 7, 5, 4 and 8). At a line start it applies the tile rules: if the line does not fit the open tile, the open tile is closed and queued (if it holds a complete line), and the line opens a new one. At a good line end the line is added, and the tile closes when it reaches ``LINES_PER_TILE`` lines (clamped to 1 to 8) or when one more line would take it past the quota. A frame end or a reset of the quarter domain closes every affected open tile. The 64-bit timestamp counts ``clk_half`` cycles and is sampled when a line start reaches the tiler.

The quota counts 64-bit words, since lines do not round up to whole segments: a tile takes a further line only while its lines' ``n * ceil(WC / 8)`` words stay within ``(QUOTA - 1) * 32``, 224 words (1,792 bytes) at ten banks. A tile of two or more lines therefore spans at most eight segments, the eighth only when it starts inside a segment that an earlier tile of its stream ends in. A tile of one long line spans as many as the line needs, up to 33.

The tile queue holds eleven tiles. While it is full the tiler takes no line event, so the pool holds its events back and the receivers' queues fill behind them. The depth is derived in the section "Absorption".

Packer
------

The packer takes a tile from the link, sends the leader, then payload packets of 1,024 bytes and a last shorter one, then the trailer. Each packet goes to the retry buffer as payload words with ``sop`` on the first and ``eop`` on the CRC word, and its header fields (kind, stream, length, frame, first line) stand beside the first word. The packer's input buffer holds eight link entries, and it returns one credit for each entry it removes.

When the half domain is reset, the packer finishes the packet in progress with zero words up to its stated length and sends the trailer with status 1 as the tile's next new packet, when the window has room. It drops a tile whose leader it has not begun, discards its input buffer, and gives back no credits or segments until the half domain leaves reset.

Retry buffer
------------

Slot ``k`` of eight is rows ``(k mod 2) * 128`` to ``(k mod 2) * 128 + 127`` of retry bank ``floor(k / 2)``. A slot holds one packet's payload, two 32-bit words to a row. The descriptor table, in flops, holds each slot's H0, H1, CRC and length. The retry protocol, its pipeline and what the models show are specified in the section "Retry protocol" below.

The replay path meets the bound of six cycles as follows, with the egress idle and ``usb_tx_ready`` high:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - acknowledge at the port, registered at the end of the cycle
   * - 1
     - sequence number checked against the window, slot chosen, replay pointer loaded, new packet start blocked
   * - 2
     - H0 from the descriptor table into the egress register, first slot row read issued
   * - 3
     - H0 at the port

A new packet is committed one cycle before its H0 enters the egress register, so a retry registered at the end of the cycle in which a start was chosen still cancels that start.

.. include:: plan_retry.rst

Egress
------

The egress register drives ``usb_tx_*``. A second entry beside it takes the word that arrives in a cycle with ``usb_tx_ready`` low. The retry buffer sees a registered ``ready`` that is high while the second entry is empty. ``usb_tx_ready`` drives nothing but the two entries' select and load enables, to keep its path within the 500 ps left after the input delay.

Supported line lengths
----------------------

We derive here which line lengths the eight-packet window carries at the workload rate and which ones the pool absorbs while the window is stalled, at ``NUM_BANKS = 10``. ``L`` is a line's word count in bytes (1 to 8,191), ``W = ceil(L / 8)`` its 64-bit words in the pool, and ``n`` the number of lines that a tile really takes: the smaller of ``LINES_PER_TILE`` and the limit that the quota of 224 words sets.

.. list-table::
   :header-rows: 1

   * - Line length ``L`` (bytes)
     - Lines per tile at most, ``floor(224 / W)`` up to 8
   * - 1 to 224
     - 8
   * - 225 to 256
     - 7
   * - 257 to 296
     - 6
   * - 297 to 352
     - 5
   * - 353 to 448
     - 4
   * - 449 to 592
     - 3
   * - 593 to 896
     - 2
   * - 897 or more
     - 1

Above 896 bytes every setting of ``LINES_PER_TILE`` therefore acts as 1. A camera's 6 Gbps line peak counts every CSI-2 word, header and CRC included, so the bench drives a word in 12 of 17 ``csi_clk`` cycles (32 bits at 265.625 MHz x 12 / 17). A line then lasts ``t_L = ceil((L + 6) / 4) * 5.333 ns`` at the peak, 2,144 ns for the reference line of 1,600 bytes, and its period at 4 Gbps averaged is ``1.5 * t_L``.

These are estimates. The bench figures of the section "Figures" decide.

Throughput
~~~~~~~~~~

A tile of ``n`` lines costs ``p = 2 + ceil(n * 8 * ceil(L / 8) / 1024)`` packets, since each line is padded to 8 bytes and the payload is cut into packets of 1,024 bytes. At the egress the leader takes 16 words, the trailer 11, and a payload packet of ``b`` bytes ``b / 4 + 3``. A slot is released 1.0 us after its packet's last word, so packet ``i + 8`` cannot start before packet ``i`` has ended and 1.0 us has passed. With a backlog, one turn of the window takes about 1,000 ns plus the longest packet in it (a 1,024-byte payload packet, 259 words or 244 ns) and carries ``8 / p`` tiles:

``C = (8 / p) * n * L * 8 bit / 1,244 ns``

For the reference line ``p = 4`` and ``C = 2 * 1,600 * 8 / 1,244 = 20.6 Gbps``. For 1,200-byte lines it is 15.4 Gbps. We require 17.6 Gbps, 10% above the 16 Gbps workload. The same arithmetic bounds the acknowledge round trip: for the reference line the window carries 17.6 Gbps while acknowledges return within about 1.21 us of a packet's end, and 16 Gbps within about 1.35 us. The packer's and the acknowledge path's few cycles per packet move the edges below by about 4 bytes.

.. list-table::
   :header-rows: 1

   * - ``LINES_PER_TILE``
     - Line lengths carried at 17.6 Gbps (bytes)
   * - 1
     - 907 to 1,024, 1,372 to 8,191
   * - 2
     - 454 to 512, 686 to 896, 907 to 1,024, 1,372 to 8,191
   * - 3
     - 303 to 336, 458 to 592, 686 to 896, 907 to 1,024, 1,372 to 8,191
   * - 4
     - 228 to 256, 343 to 448, 458 to 592, 686 to 896, 907 to 1,024, 1,372 to 8,191
   * - 5
     - 182 to 200, 275 to 448, 458 to 592, 686 to 896, 907 to 1,024, 1,372 to 8,191
   * - 6
     - 152 to 168, 229 to 448, 458 to 592, 686 to 896, 907 to 1,024, 1,372 to 8,191
   * - 7
     - 131 to 144, 196 to 448, 458 to 592, 686 to 896, 907 to 1,024, 1,372 to 8,191
   * - 8
     - 115 to 128, 172 to 448, 458 to 592, 686 to 896, 907 to 1,024, 1,372 to 8,191

No setting carries lines of 1,025 to 1,371 bytes at 17.6 Gbps. The quota keeps them to one line a tile, and four packets then carry two lines a turn (13.2 to 17.6 Gbps, and below 16 Gbps up to about 1,244 bytes). Lines of 449 to 457 bytes (at most three to a tile), 593 to 685 bytes (two) and 897 to 906 bytes (one), of 129 and 130, 145 to 151 and 169 to 171 bytes, and of fewer than 115 bytes are not carried at any setting either. These bands are limits of the design. The worst supported case that the workload run measures beside the reference line is 1,376 bytes at ``LINES_PER_TILE`` 1, about 17.7 Gbps of capacity.

Absorption
~~~~~~~~~~

The stall starts from the sustained workload at exactly 4 Gbps averaged, with acknowledges 1.0 us after each packet, when acknowledges stop. Its start ``T0`` is the cycle in which the eighth unacknowledged packet is committed. From ``T0`` on every camera sends its lines back to back at 6 Gbps, and a camera in its blanking starts its next line at once. The figure runs from ``T0`` to the first ingress word that the block refuses or discards: a payload word that finds no room, or a line start dropped because a queue is full.

A 4 us hold is judged on its own. Acknowledges are held for exactly 4,000 ns from ``T0`` and then returned, each camera finishes its line in progress at 6 Gbps and goes back to its line period, and every line must reach the egress intact. The figure can read above what such a hold survives, for two reasons. The pool frees its first segments only some tens of ns after the acknowledges return, one segment about every 60 ns while the first tile's payload streams out. A full tile queue empties only at the window's pace, about two tiles per 1.35 us.

Nothing leaves the pool during the stall, and three resources bound it:

- Pool bytes. At ``T0`` the lines in progress and the complete tiles queued behind the window already wait in the pool, about four reference lines (6,400 bytes) at the worst phase. The stall adds 12,000 bytes in 4 us.
- Segment rounding. A line that starts at a new segment rounds up to whole segments, 192 bytes at the reference line and about 2,300 bytes over the dozen lines of a hold. Lines that follow one another word by word lose at most 7 bytes each, and each stream holds one partly written segment, with at most 248 bytes of it unwritten.
- Tile queue. While it is full the tiler takes no line event, and the receivers' and write queues overflow about 0.1 us later, so line starts are dropped although the pool still has room. It must not be full at a line start at the reference line, from the window's filling through the drain after a 4 us hold.

The budget is counted per stream in whole segments, since a stream's words run from a partly read segment at its head, whose first words belong to a line already sent, to a partly written one at its tail. A sum of bytes over the pool does not show where the write points stand. At the aligned reference-line phase with the worst head, the oldest waiting line of each stream starts at word 24 of a segment:

.. list-table::
   :header-rows: 1

   * - Per stream
     - 64-bit words
   * - Head of the first segment, already sent
     - 24
   * - The line waiting at ``T0``
     - 200
   * - The stall, 4 us at 6 Gbps
     - 374
   * - Total
     - 598, in 19 segments

Four streams then hold 76 segments, and four stay free at the hold's end, one per stream. They cover the tens of ns between the acknowledges' return and the first freed segment, as the design review's case P13 shows. With every line at a new segment the same phase needs 7 segments a line, and the hold loses a line. The line padding costs nothing at the reference line, whose 1,600 bytes are a multiple of 8.

We checked the resources with a model of the pool, the tile queue, the packer and the window (``model/estimate.py``, ``make estimates``, not a simulation of the RTL). At each phase it runs the endless stall for the figure and the 4,000 ns hold, and names what refused first. At the reference line it swept aligned starts and 1,000 sets of random starts, each with 40 stop times per two line periods, 40,040 phases in all:

.. list-table::
   :header-rows: 1

   * - Lists and tile queue
     - Figure, worst / median / best (ns)
     - Holds that lose a line
     - Refused first at the worst figure
     - Losses in the holds, by cause
   * - whole segments, 8 tiles (release 1.3)
     - 4,203 / 4,981 / 5,869
     - 6,626
     - segment rounding
     - tile queue 6,620, segment rounding 6
   * - whole segments, 11 tiles
     - 4,203 / 5,160 / 5,869
     - 6
     - segment rounding
     - segment rounding 6
   * - shared segments, 8 tiles
     - 4,288 / 5,038 / 6,091
     - 6,626
     - tile queue
     - tile queue 6,626
   * - shared segments, 11 tiles (the design)
     - 4,469 / 5,749 / 6,392
     - 0
     - pool bytes
     - none

No figure reads below 4,000 ns under any of the four, but with release 1.3's lists and queue 6,626 holds lose a line. At 6,620 of those phases a line starts after the hold while the tile queue is still full, as in the design review's case P9. The other six are aligned starts, where a segment request fails at ``T0 + 4,203 ns`` because the first tile read after the hold frees its first segment only some tens of ns after the acknowledges return (P13). Aligned starts are rare among random start sets, so we also drew 1,000 start sets within 100 ns of each other: with whole segments and 11 tiles 1,450 of those 40,040 holds lose a line for segment rounding, and with shared segments and 11 tiles none does. Both resources refused first, so the design changes both, and no sampled hold then loses a line. The earliest line that an endless stall loses, where the figure ended up to release 1.3, starts 2,144 ns after ``T0`` with whole segments and 2,505 ns with shared segments, but its first refused word comes after 4 us.

These phases start every stream's write point at a segment's start. Traffic of other lengths leaves it at any word, and then a tile of several lines can span one segment more than its words fill. The model therefore also places each stream's write point at a random word of a segment that it holds (``--write-offsets``, each start set again with every write point one word in). At the reference line the design then reads 4,405 ns at the worst of 16,080 phases, and no hold loses a line. At 505-byte lines four to a tile and 248-byte lines eight to a tile, a tile of 256 words reads 3,787 and 3,979 ns and loses holds, since four such tiles held at ``T0`` can span 36 segments. The quota of 224 words keeps every tile within 8 segments, and the same lines then go three and seven to a tile and read 4,459 and 4,320 ns with no hold lost.

With an unbounded queue the largest number of tiles queued at a line start, from the window's filling through the drain after the hold, is 9 under either list rule, at about 1,030 of the 40,040 phases. Ten entries are the least that is never full at a line start, and we build eleven. The queue grows with the hold's length, and the spare entry keeps it from filling for holds up to 4,500 ns (at most 10 queued over 12,040 phases), where the pool already runs out of bytes at 15 phases. It also covers a read engine that takes its next tile later than the model does, since the RTL takes it only once the last words of the tile before it are in the packer. Each entry costs 155 flops. With every flop swapped for its scan twin, the netlist that is placed then fills 60.5% of the frozen core, which misses the 56% target and lies outside its two-point bar (section "Floorplan").

The supported line lengths follow from the same model with the rules that the design keeps: shared segments, eleven tiles and the quota of 224 words, with write points at random words of held segments. A length is supported if its worst figure is at least 4,000 ns and no hold loses a line. We swept every line length in steps of 16 bytes at every ``n`` that some setting of ``LINES_PER_TILE`` gives, each at aligned starts and 48 random start sets, each set also with every write point one word in, and 40 stop times per two line periods across a whole tile cycle (``make estimates ESTIMATE_FLAGS="--whole-tile --narrow --shared-segments --tile-queue-depth 11 --write-offsets --tile-words 224"``, 270 lengths and settings, 78 minutes on 3 workers). We then ran every word count inside the bands (lengths ``8 * W``) and the band ends in steps of 4 bytes, 59 lengths and settings more with ``--lengths``. Lengths and settings that the window cannot carry at 16 Gbps have no steady workload state and are left out.

.. list-table::
   :header-rows: 1

   * - ``n``
     - Supported line lengths (bytes)
     - Worst figure over the band (ns)
   * - 1
     - 1,428 to 1,776, 1,785 to 1,832
     - 4,069
   * - 2
     - 712 to 896
     - 4,181
   * - 3
     - 472 to 592
     - 4,235
   * - 4
     - 352 to 448
     - 4,225
   * - 5
     - 288 to 352
     - 4,203
   * - 6
     - 248 to 296
     - 4,192
   * - 7
     - 212 to 256
     - 4,181
   * - 8
     - 184 to 224
     - 4,208

Lines of 1,777 to 1,784 bytes (223 words) lie inside the first band but are not supported. Their figure stays above 4,000 ns, but 1 to 4 of 3,920 holds lose a line after the release, when the pool runs out of bytes before the first returned segment (1,777, 1,780, 1,782 and 1,784 bytes ran). Each other band holds at every word count. A length between two of those that were run shares its word count with one of them, so the pool holds the same words, but its line lasts a few ns more or less, and only the band ends and the 223-word lengths were run at such lengths. A single length between failing neighbours also passed (2,049 bytes at ``n`` = 1) and is not claimed. Below each band a full tile queue refuses first, since short lines close many tiles, and above it the pool runs out of bytes. The upper ends of the bands at ``n`` = 2 to 8 are where the quota lets one line fewer into a tile. The reference line lies in the set, and so do the two shorter lines that the bench measures: 248 bytes at ``LINES_PER_TILE`` 8 (seven lines a tile) and 505 bytes at ``LINES_PER_TILE`` 4 (three). Lines outside the set are a limit of the design. Every figure here is an estimate of the model, and a worst phase found by sampling is an upper bound that more sampling can lower.

Figures
~~~~~~~

The testbench prints each figure once per run, and sign-off holds the lowest against its goal. Measured values are in the run record.

- ``FIGURE sustained_gbps``. Each camera offers 4.4 Gbps averaged, 10% above 4 Gbps: each line at the 6 Gbps peak followed by its blanking, at a fixed line period. After two warm-up lines the run lasts a stated number of lines, long enough that a backlog growing at 1% of the offer would drop a line or break the latency check, and the bench states that number and the latency bound. No line may be dropped, and a line's latency (its last ingress word to its trailer at the egress) must not grow from the first measured lines to the last by more than the bound. A camera's rate is the payload of its lines after the first over the time from its first measured trailer to its last, and the run fails if any camera reads below 4.0 Gbps. The figure is the sum of the four, so it never reads above the offer. It is taken at the reference line and at 1,376 bytes with ``LINES_PER_TILE`` 1, and the lower reading is the figure.
- ``FIGURE absorption_ns``. The stall of the section "Absorption", from the commit of the eighth unacknowledged packet (``T0``) to the first ingress word that the block refuses or discards while the stall lasts: a payload word that finds no room, or a line start dropped because a queue is full. The ports do not show which word was refused, so the bench finds it with probes bound into the receivers, the pool and the tiler, which watch the three points where the block refuses ingress (a receiver line start without room, a receiver payload word without room, and a pool segment request that finds the free list empty), timed by the ``csi_clk`` edge that sampled the word (``make bench-probes`` and the sweep). The bench that sign-off runs may not reach inside the design, so there the figure is a lower bound taken at the ports: the first word of the earliest line that the endless stall loses, which comes no later than the first refused word, or 4,000 ns where that line starts earlier and the hold of the same phase loses no line. The hold and the endless stall run alike until the release, so a hold that loses no line shows that no word was refused before ``T0 + 4,000 ns``. The start of the earliest line that the endless stall loses, the end point up to release 1.3, is printed beside it as a note. At each of its absorption phases the bench also holds the window full for exactly 4,000 ns from ``T0`` and then acknowledges every packet sent, and each later packet 1.0 us after its last word. Each camera finishes its line in progress at 6 Gbps and starts its next line one workload line period after the start of that line, and keeps that period until every line begun before the release has left the egress and for two tile cycles after. Every line must then reach the egress intact and ``DROPPED_LINES`` must read 0 on every stream, whatever the figure reads. The phases are aligned line starts, built directly, and a sweep of relative phases, stop times and write points whose worst phases for the figure and for the hold the bench keeps. A phase starts from a core reset, with every write point at a segment's start. A phase can first send each stream lines of 31 and 8 words, read out before the workload, which leave its write point at a stated word of a segment, as traffic of other lengths does, and the bench keeps the worst phases with write points inside segments. The figure is the worst over the reference lines at ``LINES_PER_TILE`` 1 and 8, 248-byte lines at ``LINES_PER_TILE`` 8 and 505-byte lines at ``LINES_PER_TILE`` 4. The bench also runs two holds alone, at 505 bytes (``LINES_PER_TILE`` 4) and 248 bytes (8) with write points inside segments, which lose lines where a tile may take 256 words.

A load above the workload is measured and reported beside the absorption figure as a limit of the design, not as the figure. Four cameras sending lines back to back at 6 Gbps before the stall offer 24 Gbps, above the 16 Gbps workload and above the 20.6 Gbps that the window carries for the reference line with acknowledges 1.0 us late. Complete lines then wait in the pool when the window fills, and the backlog grows with the time spent at the peak before the stall. Run R8 read 3,605 ns for it, with acknowledges stopped 4,880 ns after aligned starts and the interval taken to the last word of the first dropped line, the end point then in use. Its first refused word comes 4,157.8 ns after ``T0`` with probes, and the earliest lost line starts 3,484.9 ns after it. A camera that sends several lines back to back and then idles also averages 4 Gbps, but a CSI-2 sensor sends each line followed by its blanking at a fixed period, so such bursts are the same continuous-peak case.

Multi-rate links
----------------

Internal links use valid and ready in the sense of the Df protocol (clash-protocols, module Protocols, section Df). A link between two of ``clk_core``, ``clk_half`` and ``clk_qtr`` moves at most one entry per cycle of the slower clock. The faster side takes an entry only in its first cycle after the slower clock's rising edge, so it never takes one entry twice. The phase signals come from the divider:

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - Value at the domain's capture edge
   * - ``half_phase``
     - ``clk_core``
     - high at the end of the first ``clk_core`` cycle after a ``clk_half`` rising edge (the half flop's output)
   * - ``qtr_phase``
     - ``clk_half``
     - high at the end of the first ``clk_half`` cycle after a ``clk_qtr`` rising edge (a copy of the quarter flop, loaded in the middle of each ``clk_half`` cycle)

A signal that goes from a faster to a slower domain must hold for the whole slower cycle, so the faster side changes it at most once per slower cycle:

- A ``clk_core`` register read by the half or quarter domain loads only on the ``clk_core`` edge in the middle of a ``clk_half`` cycle (when ``half_phase`` is high), and the slower domain takes the new value on its next edge, one ``clk_core`` cycle later. On an edge shared with the slower clock the hold path would need delay, because the divided clocks arrive later than ``clk_core``, and a zero-delay simulation would take the new value on that shared edge, half a slow cycle earlier than silicon does. The mid-cycle edge gives the same result in both.
- A ``clk_half`` register read by the quarter domain (the receivers' ``ready``) loads only on ``clk_half`` edges where ``clk_qtr`` also rises (when ``qtr_phase`` is low). Both divided clocks come from flops on the same ``clk_core`` edge, so simulation shows no race there, and the clock tree balances the two.

.. list-table::
   :header-rows: 1

   * - Link
     - From
     - To
     - Signals
     - Flow control
   * - receiver to pool (x4)
     - ``clk_qtr``
     - ``clk_half``
     - ``valid``, ``kind[1:0]``, ``data[63:0]``, ``line_lost``, ``lost_room``, ``lost_tag[3:0]``
     - ``ready`` back, under the phase rule. ``line_lost`` is a one-cycle pulse without a handshake
   * - pool to packer
     - ``clk_half``
     - ``clk_core``
     - ``valid``, ``kind[1:0]``, ``data[63:0]``, ``seg[6:0]``, ``seg_last``
     - eight credits, no ready
   * - packer to pool
     - ``clk_core``
     - ``clk_half``
     - ``credit[1:0]`` (0 to 2 credits this ``clk_half`` cycle), ``free_valid``, ``free_seg[6:0]``
     - loaded in the middle of a ``clk_half`` cycle, held for one ``clk_half`` cycle
   * - sequencer resets
     - ``clk_core``
     - ``clk_half``, ``clk_qtr``
     - ``rst_half``, ``rst_qtr``
     - change in the middle of a ``clk_half`` cycle (``rst_qtr`` in the last such edge before a ``clk_qtr`` rise)

Receiver entries, by ``kind``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Data
   * - 0
     - ``DATA``
     - eight line bytes, byte 0 in bits 7:0; the last word of a line is padded with zeros
   * - 1
     - ``LINE_START``
     - bits 15:0 frame, 31:16 line, 44:32 word count, 46:45 data type (0 RAW8, 1 RAW10, 2 RAW12), 50:47 line tag
   * - 2
     - ``LINE_END``
     - bit 0 good, bit 1 dropped for room (else a CRC or length error), bits 29:16 pixel count, other bits 0
   * - 3
     - ``FRAME_END``
     - bits 15:0 frame

A line whose header finds fewer than two free places in the receiver's output queue (room for its ``LINE_START`` and ``LINE_END``) is lost at the receiver, and so is a line whose payload words later find the queue full (its ``LINE_END`` then says dropped for room). For either loss the receiver raises ``line_lost`` for the next ``clk_qtr`` cycle, unless it or the half domain is in reset, and the pool adds it to the stream's ``DROPPED_LINES`` in its next phase cycle, the ``clk_half`` cycle in which it takes receiver entries. The count does not wait behind the queued entries, which can stand still for microseconds while the tile queue is full.

A line that the receiver drops for room may also have been dropped by the pool for want of a segment, and it must count once. Every ``LINE_START`` carries a 4-bit line tag, one more than the line before, and a room loss carries its line's tag in ``lost_tag`` with ``lost_room`` set. The pool skips such a pulse when the line at the head of its write queue has that tag and the pool has already dropped it, and it keeps a mark per tag, so that it skips its own later drop of a marked line. A mark is cleared when its line's ``LINE_END`` leaves the queue, or, for a line that a receiver reset discarded, when the tag eight lines later is taken. A ``LINE_END`` that the pool adds at a receiver reset is marked in bit 2 and counted when it reaches the head of the queue, unless its line is marked. The pool clears the tag bits and bit 2 before the events reach the tiler. A ``LINE_END`` while no line is open cannot occur, and the pool asserts against it.

Pool-to-packer entries: kind 0 is a data word; kind 1 is descriptor 0 (bits 1:0 stream, 17:2 frame, 33:18 first line, 37:34 line count, 50:38 word count, 52:51 data type, 63:53 zero), kind 2 is descriptor 1 (the timestamp), kind 3 is descriptor 2 (bits 13:0 pixel count). The descriptors of a tile come in the order 1, 2, 3, and its data words follow.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Signals
     - Scheme
   * - ``clk_qtr`` to ``clk_half``
     - receiver entries, ``line_lost``
     - timed, one ``clk_half`` cycle
   * - ``clk_half`` to ``clk_qtr``
     - receiver ``ready``
     - timed, one ``clk_half`` cycle, under the phase rule
   * - ``clk_half`` to ``clk_core``
     - tile entries
     - timed, one ``clk_core`` cycle
   * - ``clk_core`` to ``clk_half``
     - credits, freed segments, ``half_phase`` aside
     - timed, one ``clk_core`` cycle
   * - ``clk_core`` to ``clk_half`` and ``clk_qtr``
     - sequencer resets, ``qtr_phase``
     - timed, one ``clk_core`` cycle
   * - ``clk_ring`` to the others
     - configuration registers
     - held while a synchronized toggle moves (qualified), ``set_max_delay`` bound
   * - the others to ``clk_ring``
     - status counters
     - sampled into a held copy on a synchronized request, read after the synchronized acknowledge (qualified)
   * - reset pins
     - ``rst_*_n``
     - one two-flop synchronizer each

Every crossing between ``clk_core``, ``clk_half`` and ``clk_qtr`` is timed as a single cycle of the faster clock. No multicycle path is declared. The divided clocks arrive later than ``clk_core`` by the divider's delay. Core registers that feed the divided domains change only on mid-cycle edges, so in the design their data has half a slower cycle of hold margin. Static timing does not know the load enable's phase and checks hold on the shared edge, where the divided clock arrives later than ``clk_core``. The flow therefore pads those paths with delay cells. We keep that check rather than declare a hold multicycle, since the pads cost little area and the check then needs no proof. The clock tree holds the skew at crossing flops within 80 ps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ps)
     - Setup / hold uncertainty (ps)
     - Insertion target (ps)
   * - ``clk_core``
     - port ``clk_core``
     - 941.18
     - 30 / 8
     - 350
   * - ``clk_half``
     - ``vsb_clk_buf`` after the half flop
     - 1,882.35
     - 55 / 8
     - 420
   * - ``clk_qtr``
     - ``vsb_clk_buf`` after the quarter flop
     - 3,764.71
     - 110 / 8
     - 420
   * - ``csi_clk``
     - port ``csi_clk``, forwarded ``clk_qtr``
     - 3,764.71
     - 110 / 8
     - as ``clk_qtr``
   * - ``clk_ring``
     - port ``clk_ring``
     - 10,000
     - 300 / 8
     - none
   * - ``clk_scan``
     - port ``clk_core`` in shift
     - 10,000
     - 300 / 8
     - none

The half flop toggles every ``clk_core`` cycle. The quarter flop toggles when the half flop is 0. Both rising edges of the divided clocks then coincide with each other and with every second and fourth ``clk_core`` edge. The divider's flops take ``clk_core`` from the root ahead of the core tree and are left out of its balance, so their own delay comes out of the divided trees' 420 ps.

In scan shift ``test_mode`` is 1, and ``vsb_clk_mux`` cells hand the ``clk_core`` pin to the half, quarter and ring branches, so every flop shifts on ``clk_scan``.

Resets
------

Each reset pin passes a two-flop synchronizer. The ring's is on ``clk_ring``, the others on ``clk_core``. Flops use synchronous resets.

The core sequence is a shift register of the synchronized ``rst_core_n``. On assertion the half and quarter resets rise at once with the core reset, and the divider is held after 8 ``clk_core`` cycles, two live ``clk_qtr`` edges later. On release the divider restarts from zero, and 16 ``clk_core`` cycles later the core, half and quarter domains leave reset together: the three reset registers fall on the same mid-cycle edge, and each domain's first active edge is the next one, where all three clocks rise. The sequencer needs no reset of its own: its state is a delayed copy of the synchronized pin, known once the pin has been low for its minimum time.

``rst_half_n`` and ``rst_qtr_n`` are synchronized on ``clk_core`` and passed on by the sequencer on the next mid-cycle edge that the receiving domain takes on its following edge, as timed crossings. The packer and the receivers also see ``rst_half`` and act on it as the Braeburn-VSB interface states (section "Resets"), and the pool sees ``rst_qtr``.

During its reset a destination domain's configuration copy follows the ring's register, and afterwards it follows the update toggle, so it never starts from a stale default.

Size
----

The plan gave about 50,000 cells for the whole block and no figure per unit. We split the count by unit with a synthesis that keeps the hierarchy: the steps of ``flow/synth.tcl`` at ``NUM_BANKS = 10``, with every instance read as a module of its own (``read_slang --keep-hierarchy``) and without ``-flatten``. ``scripts/unit_size.tcl`` runs it and writes the table's counts, here on the RTL of commit 84455f3, which run R17 laid out (lines that share segments, an eleven-entry tile queue). ``make unit-size`` runs it with the flow's settings and writes ``build/flow/size/units.txt``. Cells include the macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Cells
     - Flops
     - Planned
   * - Receivers (x4)
     - ``vsb_csi_rx``
     - 23,185 (5,761 to 5,808 each)
     - 3,200
     -
   * - Pool with crossbar
     - ``vsb_pool``, ``vsb_pool_xbar``, 10 macros
     - 17,722
     - 2,533
     -
   * - Tiler
     - ``vsb_tiler``
     - 12,468
     - 2,424
     -
   * - Packer
     - ``vsb_packer``
     - 4,624
     - 867
     -
   * - Retry buffer
     - ``vsb_retry``, 4 macros
     - 5,752
     - 1,152
     -
   * - Egress
     - ``vsb_egress``
     - 343
     - 70
     -
   * - Ring node
     - ``vsb_ring`` and its 8 ``vsb_sync``
     - 1,363
     - 351
     -
   * - Clocks and resets
     - ``vsb_clkgen``, ``vsb_rstgen`` and their wrappers
     - 96
     - 30
     -
   * - Top level
     - ``vsb`` (scan output buffers, one tie cell)
     - 9
     - 0
     -
   * - Total
     -
     - 65,562
     - 10,627
     - about 50,000

Flattened, the same steps count 65,239 cells without the macros and 10,593 flops in run R17's synthesis, as sign-off reports them (65,253 cells with the macros). Kept apart, the modules cost another 309 cells and 34 flops that the flat run shares or removes across their boundaries. After placement, the clock tree and the ECO stage, sign-off counts 70,999 placed cells in R17.

The estimate was low mainly in two places. Each receiver holds an output queue of eight 66-bit entries (528 of its 800 flops) beside its CRC and unpack logic, so the four take 35% of the block. The tiler keeps its four open tiles and eleven queued tiles in flops, 155 bits a record with the 24-bit first word, which makes 2,325 of its 2,424 flops. Release 1.3's RTL synthesized flat to 59,785 cells and 9,636 flops in run R14, and most of the growth since is in the tiler and in the pool, whose lines now share segments. The bank count is set by absorption, and no unit is padded or cut to meet the estimate. The outline, which was sized from the first synthesis, is unchanged, and the placed block fills 64.6% of its core at sign-off (R17).

Floorplan
---------

The outline is a 1.4:1 rectangle, wider than tall, sized for 56% utilization after the first synthesis. The pool banks stand in mirrored pairs along the north and south edges with their pins facing the pair's channel, the crossbar in the middle band. The retry banks are the east-most pair on each edge, next to the packer and egress, and the egress registers sit against the east edge. The receivers sit in the west band beside their pins. The macro placement, pin placement and power grid are scripts under flow/ that find objects by query.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``csi0_*`` to ``csi3_*``, top to bottom, ``csi_clk`` in the middle
   * - east
     - ``usb_tx_*``, ``usb_ack_*``
   * - south
     - ``clk_core`` (middle), ``clk_ring``, ``rst_*``, ``ring_*``, ``test_mode``, ``scan_*``

The first synthesis at ten banks gave 7,447 um2 of cells beside 9,831 um2 of macros. At 56% and 1.4:1 that is a core of 209.52 x 149.04 um on the 2.16 um grid (aspect 1.406), inside a die of 213.84 x 153.36 um. That sizing left scan out. The scan swap turns every DFFHQNx1 (1.08 x 0.27 um) into an SDFHx1 (1.35 x 0.27 um), 0.073 um2 more a flop, so the first synthesis with its 9,520 flops would have started at 57.6% rather than 55.3%. The current RTL starts at 60.5% (18,882.9 um2 of cells and macros, 10,593 flops, measured on the scan swap database before placement adds buffers). That misses the 56% target and the layout check's two-point bar, and the miss stays listed because the outline is fixed at RTL freeze. The channels between mirrored macro pairs are 14.04 um wide, room for about five hold buffers per macro input, with soft placement blockages over them so that the placer keeps their mouths open. Macros carry a 1.08 um halo, and the west band beside the receivers' pins is 8.64 um.

The outline is fixed at RTL freeze: a die of 213.84 x 153.36 um (32,794.5 um2) around a core of 209.52 x 149.04 um (31,226.9 um2).

Signals route on M1 to M7. The grid has M1 rails, M5 and M6 straps (M5 over the macros' M4 supply stripes), M7 straps every 21.6 um, and an M8 and M9 mesh (M8 every 10.8 um, M9 every 25 um) that carries power only. Bumps stand every 50 um on each rail, with three feed points on the M9 strap under each. Static IR drop is held to 3% per rail, with 2.0 mW taken for every macro.
