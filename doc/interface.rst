Braeburn-VSB interface
======================

The bridge ``vsb`` takes four CSI-2 packet streams from the D-PHY wrappers at its west edge and sends them as USB3 Vision bulk packets to the USB3 link layer at its east edge. This note gives what is seen at every port and every ring register, fully enough to write a testbench from. Internal structure is in the Braeburn-VSB plan.

Bit 0 of a bus is its least significant bit. A byte stream is carried little-endian: byte 0 of a 32-bit word is bits 7:0. Every port is sampled and driven on the rising edge of its clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - 1.0625 GHz core clock from the PLL; the 100 MHz test clock in scan shift
   * - ``clk_ring``
     - in
     - 1
     -
     - 100 MHz configuration ring clock, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - resets the core, half and quarter domains
   * - ``rst_half_n``
     - in
     - 1
     - async
     - resets the pool and the tiler alone
   * - ``rst_qtr_n``
     - in
     - 1
     - async
     - resets the four receivers alone
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - resets the ring node and restores the default configuration
   * - ``csi_clk``
     - out
     - 1
     -
     - ``clk_qtr`` forwarded to the D-PHY wrappers, 265.625 MHz
   * - ``csi<n>_valid``
     - in
     - 1
     - ``csi_clk``
     - word valid, stream n = 0 to 3
   * - ``csi<n>_sop``
     - in
     - 1
     - ``csi_clk``
     - first word of a CSI-2 packet
   * - ``csi<n>_eop``
     - in
     - 1
     - ``csi_clk``
     - last word of a CSI-2 packet
   * - ``csi<n>_data``
     - in
     - 32
     - ``csi_clk``
     - four packet bytes, byte 0 first
   * - ``usb_tx_valid``
     - out
     - 1
     - ``clk_core``
     - egress word valid
   * - ``usb_tx_sop``
     - out
     - 1
     - ``clk_core``
     - first word of a bulk packet
   * - ``usb_tx_eop``
     - out
     - 1
     - ``clk_core``
     - last word of a bulk packet
   * - ``usb_tx_data``
     - out
     - 32
     - ``clk_core``
     - egress word
   * - ``usb_tx_ready``
     - in
     - 1
     - ``clk_core``
     - the link layer takes the word in a cycle with valid and ready both high
   * - ``usb_ack_valid``
     - in
     - 1
     - ``clk_core``
     - one acknowledge in this cycle
   * - ``usb_ack_seq``
     - in
     - 5
     - ``clk_core``
     - next sequence number that the link layer expects
   * - ``usb_ack_retry``
     - in
     - 1
     - ``clk_core``
     - replay every held packet from ``usb_ack_seq`` on
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ``clk_ring``
     - ring byte from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``clk_ring``
     - ring byte to the next node
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode, 1 in scan shift
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``clk_core``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk_core``
     - scan chain outputs, held at 0 in the RTL until scan insertion

In functional mode ``test_mode`` and ``scan_en`` are 0 and ``scan_in`` is ignored.

CSI-2 ingress
-------------

Each receiver takes one 32-bit word in every ``csi_clk`` cycle in which ``csi<n>_valid`` is high. Cycles with valid low may fall anywhere, inside a packet too. There is no ready: a camera can't be stalled, and a line that finds no room is dropped whole and counted. A receiver passes at most one entry per ``csi_clk`` cycle to the pool, and a line takes ``ceil(WC / 8) + 2`` entries, so lines that come faster (lines of one or two bytes back to back) overflow its eight-entry output queue.

A frame end that finds that queue full is not lost. It waits in the receiver and enters the queue as soon as there is room, ahead of the stream's next line start, so a frame end closes and queues the open tile of its stream even behind a full queue. While a frame end waits the queue has at most one free entry, and a line header needs room for the frame end, its line start and its line end, so a line whose header comes then is lost at its header and counted as usual. The frame end still goes first.

A packet starts at a word with ``sop`` and ends at a word with ``eop``. A short packet is one word with both. A long packet is a header word, then its payload bytes, then a two-byte CRC, packed four bytes to a word with no gap. The word that holds the last CRC byte carries ``eop``; bytes above it in that word are ignored.

Header word (short and long packets):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Data identifier: virtual channel in bits 7:6 (ignored), data type in bits 5:0
   * - 23:8
     - Word count (long packet), or the short packet's data field
   * - 29:24
     - ECC over bits 23:0
   * - 31:30
     - 0

Data types:

.. list-table::
   :header-rows: 1

   * - Code
     - Packet
     - Action
   * - 0x00
     - Frame start
     - the data field is the frame number; line numbering restarts at 0
   * - 0x01
     - Frame end
     - the open tile of this stream is closed and queued
   * - 0x02, 0x03
     - Line start, line end
     - ignored
   * - 0x2A
     - RAW8
     - one line, Mono8 in the pool
   * - 0x2B
     - RAW10
     - one line, Mono10p in the pool
   * - 0x2C
     - RAW12
     - one line, Mono12p in the pool
   * - others
     - any
     - the packet is ignored

ECC. Bit ``i`` of the ECC (``P0`` to ``P5``) is the exclusive OR of header bits ``D0`` to ``D23`` listed below. A nonzero syndrome that matches one data or ECC bit is corrected and counted in ``ECC_CORRECTED``. Any other nonzero syndrome is uncorrectable: the packet is dropped up to its ``eop`` and counted in ``ECC_ERRORS``. It takes no line number and does not close the open tile.

.. list-table::
   :header-rows: 1

   * - ECC bit
     - Data bits
   * - P0
     - 0 1 2 4 5 7 10 11 13 16 20 21 22 23
   * - P1
     - 0 1 3 4 6 8 10 12 14 17 20 21 22 23
   * - P2
     - 0 2 3 5 6 9 11 12 15 18 20 21 22
   * - P3
     - 1 2 3 7 8 9 13 14 15 19 20 21 23
   * - P4
     - 4 5 6 7 8 9 16 17 18 19 20 22 23
   * - P5
     - 10 11 12 13 14 15 16 17 18 19 21 22 23

Payload CRC. The CRC is CRC-16 with polynomial x^16 + x^12 + x^5 + 1, bits taken least significant first (reflected polynomial 0x8408), seed 0xFFFF and no final inversion, over the payload bytes alone. It is sent low byte first. A line whose CRC differs, whose ``eop`` is not on the word with the last CRC byte, or that is cut by a new ``sop`` is dropped and counted in ``CRC_ERRORS``. A RAW line with a word count of 0 or above 8,191 is ignored, takes no line number and is counted in ``CRC_ERRORS``.

Unpacking. RAW8 bytes are Mono8 pixels. RAW10 groups of five bytes give four pixels, the first four bytes holding bits 9:2 of pixels 0 to 3 and the fifth byte their bits 1:0 (pixel 0 in bits 1:0 of that byte). RAW12 groups of three bytes give two pixels, the first two bytes holding bits 11:4 and the third their bits 3:0 (pixel 0 in bits 3:0). In the pool and at the egress the pixels of a line are packed bit-contiguous, least significant bit first (pixel ``k`` of RAW10 occupies bits ``10k+9`` to ``10k`` of the line's bit stream). A line thus keeps exactly its word count in bytes. A RAW10 line whose word count is not a multiple of 5, or a RAW12 line not a multiple of 3, keeps its last partial group's bytes as they came.

Pixels per line (``size_x``) is ``WC`` for RAW8, ``4 * floor(WC / 5)`` for RAW10 and ``2 * floor(WC / 3)`` for RAW12.

Frame and line numbers. The frame number is the data field of the last frame start on that stream. The line number is the count of RAW lines received on that stream since that frame start, dropped lines included, starting at 0. Both numbers are 0 after a reset of the receivers (by ``rst_qtr_n`` or ``rst_core_n``), and ``rst_half_n`` keeps them. Line numbers are 16 bits and wrap, so line 0 follows line 65,535 in a tile.

Egress
------

The bridge sends bulk packets on ``usb_tx_*`` as valid/ready words in the sense of the Df protocol (clash-protocols, module Protocols, section Df): a word moves in a cycle in which ``usb_tx_valid`` and ``usb_tx_ready`` are both high, and once valid is raised, the word is held until it moves. Words of one packet may have gaps between them.

Every bulk packet is two header words, its payload, and one CRC word:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - H0
     - 31:28
     - 0xA
   * -
     - 27:26
     - kind: 0 leader, 1 payload, 2 trailer
   * -
     - 25:24
     - stream
   * -
     - 23:19
     - sequence number
   * -
     - 18:11
     - 0
   * -
     - 10:0
     - payload length in bytes, 4 to 1,024, a multiple of 4
   * - H1
     - 31:16
     - frame number of the tile
   * -
     - 15:0
     - first line number of the tile
   * - payload
     -
     - length / 4 words, byte 0 in bits 7:0
   * - CRC
     - 31:0
     - CRC-32 of the payload bytes

``usb_tx_sop`` is high on H0 and ``usb_tx_eop`` on the CRC word. The CRC-32 is that of IEEE 802.3: reflected polynomial 0xEDB88320, seed 0xFFFFFFFF, final inversion, bytes in order. The header words are not covered.

Each new packet takes the next sequence number, modulo 32, starting at 0 after a core reset. A replayed packet is sent again word for word, with its original sequence number.

Tiles
~~~~~

Each tile of a stream is sent as a leader packet, one or more payload packets, and a trailer packet, back to back except where a replay intervenes. Tiles of different streams never interleave. The tile payload is its lines in order, each padded with zero bytes to a multiple of 8 bytes (``padding_x`` bytes). It is cut into payload packets of 1,024 bytes, and the last one takes the rest.

Leader payload, 13 words (52 bytes):

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - 0x4C563355 (``U3VL``)
   * - 1
     - bits 31:16 leader size, 52; bits 15:0 zero
   * - 2
     - bits 31:16 frame number; bits 1:0 stream; others zero
   * - 3
     - bits 31:16 line count; bits 15:0 first line number
   * - 4
     - 0x00000001 (payload type image)
   * - 5, 6
     - timestamp, low word first
   * - 7
     - pixel format: 0x01080001 Mono8, 0x010A0046 Mono10p, 0x010C0047 Mono12p
   * - 8
     - ``size_x``
   * - 9
     - ``size_y``, the line count
   * - 10
     - ``offset_x``, 0
   * - 11
     - ``offset_y``, the first line number
   * - 12
     - bits 15:0 ``padding_x``; bits 31:16 zero

Trailer payload, 8 words (32 bytes):

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - 0x54563355 (``U3VT``)
   * - 1
     - bits 31:16 trailer size, 32; bits 15:0 zero
   * - 2
     - as leader word 2
   * - 3
     - as leader word 3
   * - 4
     - status: 0 complete, 1 aborted by a half-domain reset
   * - 5
     - payload bytes sent in this tile's payload packets
   * - 6
     - 0
   * - 7
     - ``size_y``

The timestamp counts ``clk_half`` cycles from the end of the last reset of the half domain. It is the count in the ``clk_half`` cycle at whose end the tiler takes the first line's start. While the tile queue has room and nothing of the stream waits ahead of that line start in the receiver's or the pool's queue, that cycle ends 6 ``clk_half`` cycles after the ``csi_clk`` edge that samples the line's header, or at most 13 when other streams and returned segments compete for the pool's list manager and event path. The timestamp is then 5 to 12 above the count in the cycle that begins at that edge. Each entry queued ahead of the line start (the end or last words of the line before, or a waiting frame end) delays it further, and so does a full tile queue, behind which the pool holds its line events back.

Tile rules
~~~~~~~~~~

The lines of a tile are consecutive lines of one frame of one stream, with one data type and one word count. A tile is closed and queued when:

- it holds ``LINES_PER_TILE`` lines;
- the next line of the stream would break the rule above (another frame, a line number that does not follow, another data type or word count), or would take the tile past its quota;
- a frame end arrives on the stream;
- the receivers' domain is reset.

The quota is ``QUOTA = floor((NUM_BANKS * 2048 - 12000) / 1024)`` segments of 256 bytes, 8 at ten banks. A tile may start inside a segment that its stream's previous tile ends in, so a tile's lines may take at most ``(QUOTA - 1) * 32`` words of 64 bits, 224 words at ten banks, and the tile then spans at most ``QUOTA`` segments. The block is built and supported with ten banks only. With fewer banks fewer lines fit a tile, and the line lengths that the window carries and those for which the pool absorbs a stall (Braeburn-VSB plan, section "Supported line lengths") do not hold. A line takes ``ceil(WC / 8)`` words, since the lines of a stream follow one another in the pool word by word, so a tile of ``n`` lines fits while ``n * ceil(WC / 8)`` stays within 224. A tile always takes its first line, whatever its size. A line that is dropped never enters a tile, and the tile that was open before it closes when the drop reaches the tiler. A line lost at its header reaches it with the stream's next line or frame end.

Acknowledge and replay
~~~~~~~~~~~~~~~~~~~~~~

The bridge holds every sent packet until it is acknowledged, at most eight. The held window runs from the oldest unacknowledged sequence number ``oldest`` to ``sent``, the number after the last packet whose CRC word has entered the two-word egress buffer. A packet in progress is held but not yet sent.

An acknowledge in a cycle with ``usb_ack_valid`` high carries ``usb_ack_seq = A``. It is in the window if ``(A - oldest) mod 32 <= (sent - oldest) mod 32``. Such an acknowledge releases every held packet before ``A``. With ``usb_ack_retry`` also high, every held packet from ``A`` up to ``sent`` is then sent again, in order, before any new packet. An acknowledge outside the window changes nothing and is counted in ``ACK_ERRORS``. The link layer must never acknowledge a number ahead of the one it expects, and a stale number is told apart from a current one only while it is at most 23 behind.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - acknowledge and retry in one cycle (``usb_ack_retry`` high)
     - release before ``A``, then replay from ``A``
   * - retry with ``A = sent``
     - release only, unless a new packet (number ``A``) is in progress: it is finished and then replayed once
   * - retry while the egress is idle
     - the replayed H0 is valid at the port 3 cycles after the cycle in which the retry is at the port, 6 at most
   * - retry in the same cycle as a new packet's start
     - the retry wins; the new packet waits until the replay ends
   * - retry while a new packet is being sent
     - the packet is finished; the replay starts after its CRC word and includes it if it is at or after ``A``
   * - retry during a replay
     - the replayed packet in progress is finished; the replay restarts from the new ``A``
   * - acknowledge (no retry) during a replay
     - packets released before the replay reaches them are skipped
   * - stale or out-of-window ``A``
     - ignored, counted in ``ACK_ERRORS``
   * - window full (eight held)
     - no new packet starts until an acknowledge releases one

A retry counts in ``RETRIES`` whether or not it replays anything.

Configuration ring
------------------

The ring moves one byte per ``clk_ring`` cycle. A frame is three bytes in consecutive cycles with ``ring_in_valid`` high; a cycle with valid low between frames ends any partial frame, which is not executed. Its byte 0 has already left with its hop count handled as for a whole frame, and its other bytes leave unchanged.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - bit 7: 1 write, 0 read; bits 6:0 hop count
   * - 1
     - register address
   * - 2
     - write data, or read data on the way back

Every byte leaves on ``ring_out_*`` one ``clk_ring`` cycle after it arrives. A frame with a hop count of 0 is executed by this node: a write stores byte 2, a read replaces byte 2 with the register's value, and byte 0 leaves with hop count 127 and bit 7 unchanged. A hop count from 1 to 126 leaves decremented by one, unexecuted. A hop count of 127 marks a frame already executed and leaves unchanged.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - R
     - 0x56
     - block identifier
   * - 0x01
     - ``VERSION``
     - R
     - 0x01
     - register map version
   * - 0x02
     - ``STREAM_ENABLE``
     - RW
     - 0x0F
     - bit n enables stream n; the other bits read 0
   * - 0x03
     - ``LINES_PER_TILE``
     - RW
     - 0x01
     - bits 3:0, read back as written, while bits 7:4 are ignored and read 0. A value of 0 acts as 1, and values above 8 act as 8.
   * - 0x10 + n
     - ``DROPPED_LINES[n]``
     - R
     - 0
     - lines of stream n lost for lack of room or dropped by a receiver reset, saturating at 255
   * - 0x14 + n
     - ``CRC_ERRORS[n]``
     - R
     - 0
     - lines of stream n dropped for a payload or length error, saturating
   * - 0x18 + n
     - ``ECC_CORRECTED[n]``
     - R
     - 0
     - headers of stream n with one corrected bit, saturating
   * - 0x1C + n
     - ``ECC_ERRORS[n]``
     - R
     - 0
     - packets of stream n dropped for an uncorrectable header, saturating
   * - 0x20
     - ``RETRIES``
     - R
     - 0
     - acknowledges with ``usb_ack_retry`` high, saturating
   * - 0x21
     - ``ACK_ERRORS``
     - R
     - 0
     - acknowledges outside the window, saturating

Other addresses read 0, and writes to them or to read-only registers are ignored.

A write to ``STREAM_ENABLE`` or ``LINES_PER_TILE`` reaches its domain within 16 ``clk_ring`` cycles. It never takes effect before its update has passed the domain's two-flop synchronizer, that is, not before 2 cycles of the destination clock (``clk_qtr`` for ``STREAM_ENABLE``, ``clk_half`` for ``LINES_PER_TILE``) after the ``clk_ring`` edge that samples byte 2 of the frame. A packet header that ``csi_clk`` samples less than 2 ``clk_qtr`` cycles (7.5 ns) after that edge is handled with the old stream enable. A stream enable takes effect at the stream's next packet start, so a line is never cut. A disabled stream ignores its packets entirely, and none of them is checked, counted or numbered. Its open tile stays open, with its pool segments, until the tile rules close it at a line or frame end of the stream after it is enabled again, or a receiver reset closes it. Since the ignored lines take no number, the first line after the enable can join that tile. A new ``LINES_PER_TILE`` takes effect for the next tile that opens; the open tile keeps the setting it opened with. After its own reset, a destination domain loads the ring's current configuration before it takes any traffic, so it always agrees with what the ring reads back.

Status counters
~~~~~~~~~~~~~~~

Each status counter is kept in one domain: ``DROPPED_LINES`` in the half domain, ``CRC_ERRORS``, ``ECC_CORRECTED`` and ``ECC_ERRORS`` in the quarter domain, ``RETRIES`` and ``ACK_ERRORS`` in the core domain. The ring reads a copy, which each domain refreshes on a synchronized request. A counter read returns a copy that is at most 64 ``clk_ring`` cycles old, except while the counting domain is in reset. That domain does not refresh its copy then, and the ring reads the value after the reset within 64 ``clk_ring`` cycles of the domain's release.

A line is counted in ``DROPPED_LINES`` where its loss is decided:

- A line whose header finds the receiver's output queue without room for its line start and line end (the queue stands still while the tile queue is full) is counted at most 3 ``clk_qtr`` cycles (11.3 ns) after the ``csi_clk`` edge that samples its header word.
- A line whose payload words find that queue full is dropped for room and counted at most 3 ``clk_qtr`` cycles after the ``csi_clk`` edge that samples the first word without room. A line dropped both for room and for want of a segment counts once. A line that the receiver drops for room, at its header or later, is not checked for its CRC and counts in ``DROPPED_LINES`` only.
- A line that finds no free segment in the pool is counted on its own stream in the ``clk_half`` cycle in which the segment is refused. When several streams need a segment and one is left, which of them gets it is free (the pool's round robin decides), and a segment that the packer has returned but the pool has not yet taken back does not count as free.
- A line that is open in the pool when its receiver is reset is counted when the line end that the pool adds for it reaches the head of the stream's write queue, unless it has been counted already: by the pool for want of a segment, or by the receiver for room, when its payload found the receiver's output queue full before the pool took its line start. Such a line counts once. Behind a full tile queue that waits until the queue takes events again.

A ring read therefore shows a line lost at the receiver if this node executes the read more than 3 ``clk_qtr`` cycles plus 64 ``clk_ring`` cycles (about 651 ns) after the ``csi_clk`` edge that sampled the word at which it was lost.

What each reset alone leaves in the counters:

.. list-table::
   :header-rows: 1

   * - Reset
     - ``DROPPED_LINES``
     - ``CRC_ERRORS``, ``ECC_CORRECTED``, ``ECC_ERRORS``
     - ``RETRIES``, ``ACK_ERRORS``
   * - ``rst_qtr_n``
     - keeps its count, and adds one for a line of the stream that is open in the pool (its line start taken by the pool, its line end not yet), unless that line was counted already
     - cleared to 0
     - kept
   * - ``rst_half_n``
     - cleared to 0
     - kept
     - kept
   * - ``rst_core_n``
     - cleared to 0
     - cleared to 0
     - cleared to 0
   * - ``rst_ring_n``
     - kept
     - kept
     - kept

Some lines that a reset drops are counted nowhere:

- ``rst_qtr_n``. A line whose line start still waits in the receiver's own output queue (eight entries) is discarded with the queue. Lines lost at their header before the receiver sees its reset are counted, and lines sent while the receiver is in reset are neither received nor counted.
- ``rst_half_n``. The line that each receiver has in progress is dropped without a count, and so is every line lost while the half domain is in reset. The receivers still count ``ECC_CORRECTED``, ``ECC_ERRORS``, and in ``CRC_ERRORS`` a RAW line with a word count of 0 or above 8,191 or with ``eop`` on its header, during the reset. The CRC of a line that the reset cuts, or that starts while it lasts, is not checked. A line whose header comes more than one ``csi_clk`` cycle before the pin rises and whose ``eop`` comes 8 ``clk_core`` cycles or more after the pin falls is never counted in ``CRC_ERRORS``. A line whose ``eop`` comes before the pin falls, or whose header comes one ``csi_clk`` cycle or more after the pin rises, is checked as usual, and a line between these two cases is checked or not depending on the phase.

The ring's copies are not reset by ``rst_ring_n``. A read in the first 64 ``clk_ring`` cycles after the ring's release can return a copy taken before the reset (unknown after power-up), and later reads return the counts that the other domains kept.

Resets
------

Every reset port is active low and may be asserted at any time. A domain in reset takes no transfer at its ports: ``usb_tx_valid`` is low while the core domain is in reset, CSI-2 words are ignored while the quarter domain is in reset, and ``ring_out_valid`` is low while the ring node is in reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Minimum low time
     - Effect on traffic in flight
   * - ``rst_core_n``
     - 64 ``clk_core`` cycles
     - every held, queued and partial packet, tile and line is lost; sequence numbers restart at 0; the half and quarter domains restart 16 ``clk_core`` cycles after the release, in phase with the core; ``csi_clk`` stays low while the divider is held
   * - ``rst_half_n``
     - 16 ``clk_core`` cycles
     - The pool and tiler restart empty, and every receiver drops its line in progress and restarts at its next line. A tile that the packer has not begun is dropped without a packet. A tile that it has begun, including one whose leader a replay or a full window holds back, is sent zero-filled from the reset on. Its leader or payload packet in progress is finished with zero words to its stated length, no further payload packet starts, and a trailer of status 1 follows as the tile's next new packet, sent when the window has room. A tile whose trailer has begun ends as usual.
   * - ``rst_qtr_n``
     - 32 ``clk_core`` cycles
     - the receivers restart and wait for a packet start; every line in progress in the pool is dropped; open tiles are closed and queued
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles
     - a frame in progress is lost; ``STREAM_ENABLE`` and ``LINES_PER_TILE`` return to their defaults in every domain

The section "Status counters" gives what each reset alone leaves in the counters, including the lines that a reset drops without a count. A line that the pool drops for want of a segment and that also fails its CRC is counted in both ``DROPPED_LINES`` and ``CRC_ERRORS``.

Each domain enters reset a bounded time after its pin falls and leaves it a bounded time after the pin rises, through a two-flop synchronizer and, for the divided clocks, the next edge at which their clock rises. The bounds hold while each pin meets its input budget (Braeburn-VSB integration notes, section "Port budgets").

.. list-table::
   :header-rows: 1

   * - Port
     - Domains
     - In reset at most this long after the pin falls
     - Released at most this long after the pin rises
   * - ``rst_core_n``
     - core, half and quarter together, on an edge where all three clocks rise
     - 8 ``clk_core`` cycles (``usb_tx_valid`` low from then)
     - 24 ``clk_core`` cycles
   * - ``rst_half_n``
     - half
     - 6 ``clk_core`` cycles
     - 6 ``clk_core`` cycles
   * - ``rst_qtr_n``
     - quarter
     - 8 ``clk_core`` cycles
     - 10 ``clk_core`` cycles
   * - ``rst_ring_n``
     - ring
     - 4 ``clk_ring`` cycles
     - 4 ``clk_ring`` cycles

The first cycle after that is an ordinary cycle: a CSI-2 packet that starts in it is received, an acknowledge in it is judged against the (empty) window, and a ring frame that starts in it is executed.
