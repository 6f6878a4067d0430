Integration notes
=================

These notes are for the chip integrator. The ports and their behaviour are in doc/interface.rst, and the block's timing budgets in the constraints under constraints/.

Clocks
------

- ``clk_core`` comes straight from the PLL at 1.0625 GHz. The block divides it by 2 and 4 itself, so the chip routes no divided clock to it.
- ``csi_clk`` is the block's ``clk_qtr`` forwarded to the four D-PHY wrappers at the west edge. The wrappers must launch ``csi*`` on it, 1.7 ns before the next rising edge at the latest. A wrapper that divides the PLL itself would lose phase with the block after every core reset.
- ``clk_ring`` is asynchronous to everything else. The ring ports are budgeted at 5 ns each way.
- In scan shift the tester drives a 100 MHz clock on ``clk_core``, and the block hands it to every flop, the divider's included. ``csi_clk`` then carries that test clock to the wrappers, and the shift constraints treat it as a forwarded clock there too.
- The block's clock trees aim at a mean insertion delay of 350 ps on ``clk_core`` and 420 ps on the divided clocks, so that the link layer's and the wrappers' own trees match ours. The egress and acknowledge budgets of 375 ps assume a link layer clocked 350 ps after the PLL pin.

Resets
------

- All four reset pins are active low and asynchronous. Each is synchronized inside. Their minimum low times and release delays are in doc/interface.rst.
- ``rst_core_n`` also stops the divided clocks and ``csi_clk`` for a few cycles. The wrappers see ``csi_clk`` pause and restart in phase with the block.
- A core reset empties the retry buffer and restarts sequence numbers at 0. The link layer must be reset with it.

Link layer
----------

- The egress is a valid/ready word stream. The link layer may hold ``usb_tx_ready`` low at any time.
- Acknowledges carry the next sequence number the link layer expects. With eight packets held at most, acknowledges must return within about 1.35 us of a packet's end to sustain 16 Gbps. Later acknowledges throttle the bridge without losing data.

Configuration ring
------------------

The node passes every byte on with one ``clk_ring`` cycle of latency. A frame with hop count 0 is executed here. The ring controller counts hops from its own output.

Scan
----

There are eight chains from ``scan_in[i]`` to ``scan_out[i]``, shifted with ``test_mode`` and ``scan_en`` at 1. The chains use SDFH flops, whose output is inverted, so every chain inverts its data an odd or even number of times according to its length. The chain order and inversion count are written by the flow next to the netlist.
