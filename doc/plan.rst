Braeburn-VSB plan
=================

``vsb`` is the four-camera CSI-2 to USB3 bulk bridge of the machine-vision chip. It is one flat ASAP7 block of about 50,000 cells with fourteen fakeram_256x64 macros: ten pool banks and four retry banks. Four receivers unpack RAW8, RAW10 and RAW12 lines into a shared line pool. A tiler groups whole lines into tiles, and a packer sends each tile as USB3 Vision leader, payload and trailer bulk packets, which a retry buffer holds until the link layer acknowledges them. What is seen at the ports and ring registers is in doc/interface.rst. This note is the specification of everything inside.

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

A receiver turns each CSI-2 line into pool entries: a line start, the line's pixel bytes in 64-bit words, and a line end that says whether the line was good. It hands them to the pool over a valid/ready link (``clk_qtr`` to ``clk_half``). The pool writes the words into the segments of the stream's list and passes line starts and line ends to the tiler in order, behind the line's last word. A line end that reports a bad line, or a line that runs out of segments, frees the line's segments at once, so a descriptor never reaches the tiler for a line whose data is not all in the pool.

The tiler opens a tile at the first line of a stream and closes it by the tile rules of doc/interface.rst. Closed tiles wait in a queue. The pool's read engine takes one tile at a time, walks its segments and sends the packer a tile descriptor and then the tile's words (``clk_half`` to ``clk_core``) against credits. The packer returns each segment once it has taken the segment's last word, and the pool puts it back on the free list.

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

The quota is ``floor((NUM_BANKS * 2048 - 12000) / 1024)``: the pool less the 12,000 bytes that four cameras at 6 Gbps send in 4 us, shared by four open tiles. We build ``NUM_BANKS = 10``.

A camera's 6 Gbps line peak counts every CSI-2 word, header and CRC included, so the bench drives a word in 12 of 17 ``csi_clk`` cycles (32 bits at 265.625 MHz x 12 / 17). The bench measures absorption from the worst phase it finds between the cameras' start and the moment acknowledges stop. In that measurement the cameras run at their peak before the stall as well, faster than an eight-packet window sustains with acknowledges 1.0 us late, so complete lines already wait in the pool when the window fills. It reads 3,605 ns, short of 4 us, while the table above assumes a pool that the egress has drained. From the 16 Gbps workload state, with the cameras at their peak once the window is full, the bench reads 4,267 ns at the worst start it found (bench at commit 6a0470e).

Lists
~~~~~

One next-pointer table of ``NUM_BANKS * 8`` entries holds every list: the free list and one list per stream. Every line starts at a new segment. Per stream the pool keeps the head and the current segment of the line being written, and the last segment of the last good line. A good line end links that last segment to the new line's head, so the lines of a stream form one chain, and a tile is a run of that chain that starts at its first line's head. A dropped line's segments are spliced onto the free list as one chain. The list manager makes one table operation per ``clk_half`` cycle (allocate, link, free a chain, free one returned segment), chosen round robin among the waiting requests.

Crossbar
~~~~~~~~

Five requesters share the banks: the four write queues and the read engine. Each bank grants one requester per ``clk_half`` cycle, round robin. The crossbar registers each request, arbitrates and drives the bank's pins in one cycle, and takes the bank outputs through a ``NUM_BANKS``-to-1 mux into a register in the next. Each write queue holds four entries, and its ``ready`` to the receiver drops when fewer than two are free.

Read engine
~~~~~~~~~~~

The read engine takes the tile at the head of the tile queue and sends the packer, over the link of the section "Multi-rate links", three descriptor entries and then ``line_count * ceil(WC / 8)`` data entries. It walks the chain: a line's words run through its segments, and the next line starts at the next segment. Each data entry carries its segment number and a flag on the segment's last word read for this tile. It sends an entry only with a credit in hand.

Tiler
-----

The tiler keeps one open tile per stream, with its frame, first line, line count, word count, data type, pixel count, segment count, head segment and timestamp. At a line start it applies the tile rules: if the line does not fit the open tile, the open tile is closed and queued (if it holds a complete line), and the line opens a new one. At a good line end the line is added, and the tile closes when it reaches ``LINES_PER_TILE`` lines (clamped to 1 to 8). A frame end or a reset of the quarter domain closes every affected open tile. The tile queue holds eight tiles. The 64-bit timestamp counts ``clk_half`` cycles and is sampled when a line start reaches the tiler.

Packer
------

The packer takes a tile from the link, sends the leader, then payload packets of 1,024 bytes and a last shorter one, then the trailer. Each packet goes to the retry buffer as payload words with ``sop`` on the first and ``eop`` on the CRC word, and its header fields (kind, stream, length, frame, first line) stand beside the first word. The packer's input buffer holds eight link entries, and it returns one credit for each entry it removes.

When the half domain is reset, the packer finishes the packet in progress with zero words up to its stated length, sends the trailer with status 1 at once, discards its input buffer, and gives back no credits or segments until the half domain leaves reset.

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
     - ``valid``, ``kind[1:0]``, ``data[63:0]``
     - ``ready`` back, under the phase rule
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
     - bits 15:0 frame, 31:16 line, 44:32 word count, 46:45 data type (0 RAW8, 1 RAW10, 2 RAW12)
   * - 2
     - ``LINE_END``
     - bit 0 good, bit 1 dropped for room (else a CRC or length error), bits 15:8 lines lost at their header for lack of room since the last LINE_END, bits 29:16 pixel count. A LINE_END sent while no line is open carries only that count, which the pool adds to ``DROPPED_LINES``
   * - 3
     - ``FRAME_END``
     - bits 15:0 frame

Pool-to-packer entries: kind 0 is a data word; kind 1 is descriptor 0 (bits 1:0 stream, 17:2 frame, 33:18 first line, 37:34 line count, 50:38 word count, 52:51 data type, 63:53 zero), kind 2 is descriptor 1 (the timestamp), kind 3 is descriptor 2 (bits 13:0 pixel count). The descriptors of a tile come in the order 1, 2, 3, and its data words follow.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Signals
     - Scheme
   * - ``clk_qtr`` to ``clk_half``
     - receiver entries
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

``rst_half_n`` and ``rst_qtr_n`` are synchronized on ``clk_core`` and passed on by the sequencer on the next mid-cycle edge that the receiving domain takes on its following edge, as timed crossings. The packer and the receivers also see ``rst_half`` and act on it as doc/interface.rst states, and the pool sees ``rst_qtr``.

During its reset a destination domain's configuration copy follows the ring's register, and afterwards it follows the update toggle, so it never starts from a stale default.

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

The first synthesis at ten banks gave 7,447 um2 of cells beside 9,831 um2 of macros. At 56% and 1.4:1 that is a core of 209.52 x 149.04 um on the 2.16 um grid (aspect 1.406, 55.6% filled at the floorplan), inside a die of 213.84 x 153.36 um. The channels between mirrored macro pairs are 14.04 um wide, room for about five hold buffers per macro input, with soft placement blockages over them so that the placer keeps their mouths open. Macros carry a 1.08 um halo, and the west band beside the receivers' pins is 8.64 um.

The outline is fixed at RTL freeze: a die of 213.84 x 153.36 um (32,794.5 um2) around a core of 209.52 x 149.04 um (31,226.9 um2).

Signals route on M1 to M7. The grid has M1 rails, M5 and M6 straps (M5 over the macros' M4 supply stripes), M7 straps every 21.6 um, and an M8 and M9 mesh (M8 every 10.8 um, M9 every 25 um) that carries power only. Bumps stand every 50 um on each rail, with three feed points on the M9 strap under each. Static IR drop is held to 3% per rail, with 2.0 mW taken for every macro.
