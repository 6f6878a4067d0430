Retry protocol
--------------

The retry buffer keeps a copy of every packet it sends until the link layer acknowledges it. It holds at most eight packets, one per slot, and numbers them with a 5-bit sequence number that wraps at 32. Packet ``s`` always lives in slot ``s mod 8``, so a slot is free exactly when the window has room, and no allocator is needed. The payload sits in the slot memory and the header words, CRC and length in the descriptor table, so a replay rebuilds the packet word for word.

Window and sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three registers describe the window.

.. list-table::
   :header-rows: 1

   * - Register
     - Meaning
   * - ``oldest``
     - sequence number of the oldest held packet
   * - ``sent``
     - the number after the last packet whose CRC word has entered the egress, which is also the number that the next new packet takes
   * - ``replay_next``
     - next packet to replay, valid while a replay is pending

The held packets are ``oldest`` to ``sent - 1``, plus the new packet in progress, if any, which has the number ``sent``. ``(sent - oldest) mod 32`` never exceeds 8, and a new packet is committed only while it is below 8.

We count a packet as sent when its CRC word enters the egress rather than when it leaves the port, because the retry buffer does not see the port handshake. The egress holds at most two words, so the two counts differ only while the CRC word waits there with ``usb_tx_ready`` low. A link layer can't acknowledge a packet whose CRC word it has not received, so the difference is only visible to an acknowledge that is already wrong, which is then accepted instead of counted in ``ACK_ERRORS``.

Acknowledge and retry rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port registers ``usb_ack_valid``, ``usb_ack_seq`` and ``usb_ack_retry`` at the end of the cycle in which they arrive, and the retry buffer judges the registered copy in the next cycle. With ``A`` the acknowledged number:

- The acknowledge is in the window when ``(A - oldest) mod 32 <= (sent - oldest) mod 32``. Otherwise it changes nothing and counts in ``ACK_ERRORS``.
- An acknowledge in the window releases every packet before ``A`` and sets ``oldest`` to ``A``.
- With ``usb_ack_retry`` high it also sets ``replay_next`` to ``A`` and marks a replay pending. The replay covers ``A`` up to ``sent - 1`` as ``sent`` stands when the replay starts, so a new packet in progress at the time of the retry is included.
- Without ``usb_ack_retry``, during a replay, ``replay_next`` moves up to ``A`` if it was below it, so released packets are skipped.
- Every acknowledge with ``usb_ack_retry`` high counts in ``RETRIES``, in the window or not.

A packet that has started at the egress is always finished. A retry or release never cuts one short, and a released packet whose replay is under way is sent to its CRC word. No new packet can take its slot before that, because new packets wait until the replay ends.

The link layer must never send a number ahead of the one it expects. A stale acknowledge is safe while it is at most 23 numbers behind the expected one. From 24 on, the stale number equals one of the next eight numbers, and the window check can't tell it from a real acknowledge.

Pipeline
~~~~~~~~

The sequencer sends one packet at a time and returns to idle for at least one cycle between packets. In the idle cycle it chooses what comes next: a pending replay first, and otherwise a new packet if the packer offers its first word (``pk_sop``), the window has room and no retry sits in the acknowledge register.

A new packet runs as follows, with ``c`` the cycle in which its start is chosen.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - c
     - start chosen, kind, stream, length and H1 written to the descriptor of slot ``sent mod 8``
   * - c + 1
     - H0 offered to the egress, unless a retry in the acknowledge register cancels the start
   * - c + 2
     - H1 offered
   * - c + 3 on
     - payload words pass from the packer to the egress, and every second word completes a slot row, which goes into the macro input registers at the end of its cycle
   * - last
     - CRC word (``pk_eop``) passes, is stored in the descriptor and flushes a pending half row, and ``sent`` advances

The start is committed at the end of cycle ``c``, one cycle before H0 can enter the egress register. In cycle ``c + 1`` any retry in the acknowledge register, in the window or not, cancels the start. H0 is then not offered, nothing has been written to the slot memory, and the packet is chosen again after the replay. Without a retry in cycle ``c + 1``, H0 is offered as valid in that cycle, the Df rule holds it, and the packet is finished. A packet of ``n`` payload words takes ``n + 4`` cycles with ``usb_tx_ready`` high, 260 cycles for 1,024 bytes.

A replay runs as follows, with the egress idle and ``usb_tx_ready`` high. Cycle 0 is the cycle in which the retry is at the port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - acknowledge at the port, registered at the end of the cycle
   * - 1
     - window check, slots released, ``replay_next`` loaded, a start committed in cycle 0 cancelled, slot ``A mod 8`` chosen and its row 0 address loaded into the macro input registers
   * - 2
     - H0 of ``A`` offered from the descriptor table and taken into the egress register, row 0 read by the macro
   * - 3
     - H0 valid at the port, H1 offered, row 0 captured in its bank's read register, row 1 address loaded
   * - 4
     - payload word 0 offered from the read register

The four banks are the instances ``g_bank[0].u_bank`` to ``g_bank[3].u_bank`` of ``vsb_sram``. Slot ``k`` is rows ``(k mod 2) * 128`` to ``(k mod 2) * 128 + 127`` of bank ``floor(k / 2)``, and each row holds two payload words, word ``2i`` in bits 31:0 and ``2i + 1`` in bits 63:32. A row leaves the macro into the read register of its bank, and a hold register behind them keeps a second row, so the egress reads the hold register first. A row read is issued only while fewer than two rows are outstanding (issued and not fully sent), counting a row as gone in the cycle its last word moves. Three cycles pass from issue to use and a row lasts two words, so this keeps one word per cycle with ``usb_tx_ready`` high and never overruns the two registers when it drops. The sequencer issues row 0 in the idle cycle that starts the packet and row 1 with H1, so the header words cover the read latency. A replayed packet of ``n`` words also takes ``n + 4`` cycles.

The macro input registers serve both reads and writes. Writes happen only while a new packet passes and reads only while a replay runs, and the idle cycle between packets keeps the last write of a packet and the first read of the next in different cycles. A replay that starts right after a packet reads the slot at least one cycle after the packet's last row write.

Colliding cases
~~~~~~~~~~~~~~~

Every row of the table under "Acknowledge and replay" in the Braeburn-VSB interface holds in the models, with the reading of "retry with ``A = sent``" given below.

.. list-table::
   :header-rows: 1

   * - Case
     - What the pipeline does
   * - acknowledge and retry in one cycle
     - ``oldest`` and ``replay_next`` both become ``A`` in cycle 1
   * - retry with ``A = sent``, nothing in progress
     - packets before ``A`` released, the replay ends in the next idle cycle with nothing sent, and new packets resume one cycle later
   * - retry with ``A = sent`` while a new packet is in progress
     - that packet, numbered ``A``, is finished and then replayed once, because the link layer may already have rejected its header
   * - retry while the egress is idle
     - replayed H0 valid at the port in cycle 3
   * - retry in the same cycle as a new packet's start
     - the start is cancelled in cycle 1 and the replay starts in the same cycle, H0 at the port in cycle 3
   * - retry while a new packet is being sent
     - the packet is finished, the replay starts in the next idle cycle and includes it if it is at or after ``A``
   * - retry during a replay
     - the replayed packet is finished, and the replay restarts from the new ``A``
   * - acknowledge without retry during a replay
     - ``replay_next`` moves up to ``A``, released packets are skipped, and the replay ends if ``A = sent``
   * - stale or out-of-window ``A``
     - ignored, counted in ``ACK_ERRORS``
   * - window full
     - no start is chosen until an acknowledge lowers ``sent - oldest`` below 8

Models
~~~~~~

Two Murphi models check the protocol (``make model``, outside CI). Both keep the design's ratio of window to sequence space with a window of 2 in a sequence space of 8. A stale acknowledge then aliases after the same fraction of a lap, slot ``s mod 2`` still follows from the window, and the sequence wraps every four windows as in the design.

.. list-table::
   :header-rows: 1

   * - Model
     - Scope
     - States
     - Time (2 threads)
   * - ``murphi/retry_link.m``
     - whole packets between the retry buffer and the link layer, two packets and two acknowledges in flight each way
     - 1,730,880
     - 21 s
   * - ``murphi/retry_pipe.m``
     - the retry pipeline and egress cycle by cycle, with the acknowledge register, window check, descriptor table, slot memory with its input, output and read registers, hold register, replay pointer, commit and cancel, and the skid buffer under a random ``usb_tx_ready``
     - 188,060
     - 129 s

The link layer in both models takes packets only in order. It may lose or corrupt any packet, send a retry for the number it expects at any time, and send any acknowledge that is not ahead of that number. A packet that arrives ahead of the expected number without a loss before it, a packet from outside the window, or a word out of place in a packet is an error. Both models check the following properties.

- Ownership. No held slot is written, released twice or replayed after release, and no read finds a row that was never written.
- Data. Every packet at the link layer, replayed or not, matches its original word for word.
- Order. New packets take consecutive numbers, and the link layer sees no gap that it did not cause.
- Progress. From every reachable state, a state with every packet delivered and released can be reached, which rules out deadlock and livelock.
- The pipeline model also checks the Df rule on ``eg_*`` and the replay bound. The bound is met at 3 cycles, and the check fails when it is set to 2.

The pipeline model rotates every state to ``oldest = 0``, since the design treats sequence numbers modulo 32, and this cuts its states sixteenfold.

The models leave the following to the testbench.

- The message model has no timing, egress or payload words.
- The pipeline model sends payloads of 1, 2 or 5 words, where the design sends 1 to 256, and gives each slot its own bank, so the bank and row address arithmetic is not modelled.
- Its acknowledges are the expected number with or without retry, and a retry one behind it or outside every window. An ignored acknowledge without retry only changes ``ACK_ERRORS``, which neither model keeps.
- Its packer offers a packet at any time but sends it without gaps.
- Neither model covers reset, ``RETRIES``, ``ACK_ERRORS``, or header fields other than the sequence number and length.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

Each mechanism below was removed in turn from the pipeline model, and the model produced a counterexample every time.

- Without the cancel, a start chosen in the cycle of a retry sends its whole packet first, and the replayed H0 reaches the port in cycle 7 even for a one-word packet (DR3).
- Cancelling later, while H0 waits at a stalled egress, breaks no check at the port but withdraws a valid word on ``eg_*``. We therefore allow the cancel only in the cycle after the start, when H0 has not yet been offered.
- A single read register, or a third row issued before the first is used, loses payload words when ``usb_tx_ready`` drops during a replay of three or more rows. Hence the hold register and the limit of two outstanding rows.
- Without the skip on an acknowledge, ``replay_next`` falls behind ``oldest`` and the replay reads a released slot.
- A half row left pending at the CRC word is never written, and the replay of an odd-length packet reads an old row. The CRC word therefore flushes it, and the unused half of that row holds the CRC.
- A window check with ``<`` in place of ``<=`` can't release the last packet, and progress fails.
- Starting a replay in the middle of a packet leaves rows of the old packet in the read path.
- Without the window limit on a start, a held slot is overwritten.

The message model shows that an acknowledge ahead of the link layer's expected number releases packets it never received. This is also what a stale acknowledge 24 or more numbers behind looks like, which is why the link layer must not send one. We also decided that any registered retry cancels a start, since judging the window first would lengthen the path to ``eg_valid``, and that the retry buffer counts ``sent`` at the egress as described above.

Cases for the testbench
~~~~~~~~~~~~~~~~~~~~~~~

Each case comes from a counterexample or a decision above. The expected outcome is the one in the colliding cases table.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
   * - retry against a start
     - one packet sent and held, egress idle, the packer offers the next packet's first word in the cycle the retry is at the port. FIGURE replay_cycles must read 3
   * - retry against a stalled start
     - ``usb_tx_ready`` low until the skid entry is full, a start chosen, H0 offered and waiting, then a retry. The new packet must finish first
   * - stalled replay
     - replay of a 1,024-byte packet with ``usb_tx_ready`` low for 1 to 3 cycles at random during its payload
   * - odd-length replay
     - replay of a leader (13 words) and of a 4-byte packet, checking the last payload word and the CRC word
   * - skip during replay
     - three packets held, a retry from the first, then an acknowledge without retry that releases the second while the first is being replayed. Only the first and third are sent again
   * - retry with ``A = sent``
     - once with nothing in progress (release only), and once during a new packet, which is then sent twice
   * - retry inside a packet
     - a retry from an earlier packet while a new packet is halfway through its payload
   * - retry during a replay
     - a second retry from a later number while the first replay is on its first packet
   * - window full
     - eight packets held and the packer waiting, then an acknowledge of one
   * - bad acknowledges
     - ``A = sent + 1`` and ``A = oldest - 1``, each counted in ``ACK_ERRORS`` and changing nothing, and a retry outside the window, counted in both counters
   * - sequence wrap
     - more than 32 packets with random retries, so every slot and every number is reused
