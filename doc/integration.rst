Integration notes
=================

``vsb`` is handed over as one routed ASAP7 block of 213.84 x 153.36 um with fourteen fakeram_256x64 macros inside. ``make views`` writes its views from the ECO database into ``build/flow/views``, and ``make signoff`` builds them and checks them against the flat block. Figures marked R17 come from run R17, the sign-off run of the layout of RTL 84455f3. Run R18 repaired R17's one routing marker by routing two nets again, and its sign-off, SIGNOFF PASS, read the same figures, so the R17 figures stand for the handed-over layout (section "Measured figures").

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``vsb.gds``
     - layout of the ECO database
   * - ``vsb.lef``
     - abstract: outline, signal and supply pins, obstructions
   * - ``vsb.v``
     - netlist, without fill and tap cells
   * - ``vsb_ss.spef``, ``vsb_tt.spef``, ``vsb_ff.spef``
     - the extraction of the ECO database under each corner's name. ASAP7 has one set of extraction rules, so the three files are the same, and the same as sign-off's.
   * - ``vsb_<mode>_<corner>_max.lib``, ``vsb_<mode>_<corner>_min.lib``
     - Liberty views for the modes ``func`` and ``shift`` at ``ss``, ``tt`` and ``ff``: late (max) and early (min) delays
   * - ``vsb_func.sdc``, ``vsb_shift.sdc``
     - the constraints that the block was closed with. Their port budgets call SDC procedures that the sign-off tool installs.
   * - ``vsb_func_resolved.sdc``, ``vsb_shift_resolved.sdc``
     - the same constraints with those calls resolved: each budget names the register whose clock arrival it counts from, chosen at SS, and every clock is propagated. They stand alone.

Liberty views
~~~~~~~~~~~~~

Each view is written in a session with one corner loaded, so a fast view never takes a slow clock-to-output. There is one view per mode, because the same pin has different arcs in the two: in ``func`` the ``csi*`` inputs are captured on ``clk_qtr`` and timed against ``csi_clk``, and in ``shift`` every flop runs on the test clock on ``clk_core``.

- Read the late view with ``read_liberty -max`` and the early view with ``read_liberty -min`` for each corner. Output delays and clock-tree paths in the views are nominal, and the level above must apply the block's derate of 0.95 early and 1.05 late to the ``vsb`` instance as to any cell. The early view holds the shortest paths, which can be far shorter than the longest ones (160 ps nominal on ``ring_out_valid`` at SS).
- Setup and hold constraints already hold the block's derates and its clocks' uncertainty above that of the related clock. The level above adds the related clock's own uncertainty.
- No driving cell's delay is in any arc. The views were written with each input driven by an ideal source at the edge rate that the block was closed with (a BUFx4_ASAP7_75t_R driver), so a slower edge at the level above costs delay that the views do not show.
- In ``func`` the setup and hold of the ``csi*`` inputs are related to the ``csi_clk`` output pin. The level above must define ``csi_clk`` on the instance's pin, for example ``create_generated_clock -name csi_clk -source [get_pins u_vsb/clk_core] -divide_by 4 [get_pins u_vsb/csi_clk]``, and in ``shift`` with ``-divide_by 1`` from the test clock. OpenSTA warns (STA-1212, timing group from an output port) when it reads these views, as it does for some of the kit's own cells, and keeps the checks.
- The ``csi*`` margins include the clock reconvergence credit that the capturing registers share with ``csi_clk`` inside the block, which holds when the D-PHY wrappers launch on ``csi_clk``. They are exact for the 5 fF on ``csi_clk`` that the block was closed with. A heavier load delays the wrappers' launch but not the block's capture, and the view does not show that. The ``csi_clk`` arc itself follows the load.
- The reset inputs carry their path delay and setup time, to be held by the same ``set_max_delay -ignore_clock_latency`` bounds as in the block's constraints.

The views check (``scripts/check_views.tcl``, ``make check-views``, part of ``make signoff``) places one instance of each ``func`` and ``shift`` view at SS and FF in a wrapper whose ports connect straight to it, reads it with the abstract, and times it with the block's clocks and port budgets. The budgets that count from a register's clock arrival become numbers: the register's late arrival for ``-max`` and its early arrival for ``-min``. It compares the worst setup and hold slack of each port group with the flat block's on sign-off's extraction, and fails above 3 ps. A correct view differs from the flat block by at most 1.6 ps on R8's database (1.1 ps in R17, both modes), because the wrapper's drivers see each pin's capacitance as one lump rather than the port net's resistance and capacitance. A driving cell counted into the clock arcs would add its delay, about 4 to 5 ps at SS, to every arc of that clock, and early paths taken from the late view would show tens of ps, so 3 ps separates both from a correct view. The check also compares the abstract's outline, pins, pin layers and pin edges with the database's die, ports and the floorplan's edges. The views that R8 wrote with ``write_timing_model`` fail it: they have no arcs for the ``csi*`` inputs, and their hold slacks read about 25 ps high at the other ports. ``make check-views-bad`` shifts ``usb_tx_ready``'s setup margin by 50 ps and moves ``usb_tx_valid`` to the south edge in copies of the views, and the check must fail on both.

Outline and pins
----------------

The die is 213.84 x 153.36 um with its origin at the lower left corner. Signal pins are 0.024 um wide on the routing grid, on M4 at the west and east edges and on M5 at the south edge. The north edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position (um)
     - Layer
   * - west
     - ``csi0_*``
     - y 116.0 to 119.3
     - M4
   * - west
     - ``csi1_*``
     - y 78.7 to 82.0
     - M4
   * - west
     - ``csi_clk``
     - y 76.7
     - M4
   * - west
     - ``csi2_*``
     - y 71.4 to 74.7
     - M4
   * - west
     - ``csi3_*``
     - y 34.0 to 37.3
     - M4
   * - east
     - ``usb_tx_*``, ``usb_tx_ready``, ``usb_ack_*``
     - y 74.7 to 78.7
     - M4
   * - south
     - ``scan_in[7:0]``, ``scan_en``
     - x 0.7 to 1.5
     - M5
   * - south
     - ``rst_*``, ``ring_*``, ``scan_out[7:0]``, ``test_mode``, ``clk_ring``
     - x 122.6 to 125.5
     - M5
   * - south
     - ``clk_core``
     - x 129.5
     - M5

The south pins stand only where no macro meets the edge: the west band and the mouth of the channel nearest the middle, where the divider and the root of the clock tree sit above ``clk_core``. The abstract obstructs M1 to M9 from y = 0 to 152.45 um across the whole width, the extent of the block's own shapes. Inside, signals use M1 to M7, and M8 and M9 carry the block's power mesh, so the level above routes no signal over the block and connects power at the M9 straps.

Clocks
------

- ``clk_core`` comes from the PLL at 941.18 ps. The block divides it by 2 and 4 itself, so the chip routes no divided clock to it.
- ``clk_ring`` is the 100 MHz configuration ring clock, asynchronous to the PLL clocks.
- ``csi_clk`` is ``clk_qtr`` forwarded to the four D-PHY wrappers. They must launch ``csi*_valid``, ``csi*_sop``, ``csi*_eop`` and ``csi*_data`` on its rising edge as it reaches them, and the words must reach the block's pins no later than 1,700 ps after the ``csi_clk`` edge at the block's ``csi_clk`` pin and must not change before that edge. A wrapper must not divide the PLL itself, or it loses phase with the block after every core reset. ``csi_clk`` stays low while the divider is held in a core reset.
- In scan shift the tester drives a 100 MHz clock on ``clk_core``, and the block hands it to every flop and to ``csi_clk``.

Insertion delay is the mean of early and late arrival at the registers (R17). The targets apply at SS. At TT and FF both the block's tree and the link layer's are shorter, and the level above compares them at each corner. The clock-tree check (``scripts/clock_tree.tcl``) judges SS, and ``make clock-corners`` measures TT and FF with the same script. The figures of ``clk_ring`` and ``clk_scan`` are sign-off's.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target at SS (ps)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core``
     - 350 +- 30
     - 371.0
     - 275.3
     - 220.7
   * - ``clk_half``
     - 420 +- 30
     - 405.9
     - 293.8
     - 230.8
   * - ``clk_qtr``
     - 420 +- 30
     - 402.8
     - 295.3
     - 233.9
   * - ``clk_ring``
     - none
     - 358.4
     - 263.8
     - 208.6
   * - ``clk_scan`` (shift)
     - none
     - 364.6
     - 267.0
     - 211.6

Registers on port paths stand within these distances of their clock's mean arrival (R17 sign-off, limit 5% of the period):

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core``
     - 79
     - 13.2
     - 9.8
     - 8.1
   * - ``clk_half``
     - 8
     - 22.5
     - 14.2
     - 10.1
   * - ``clk_qtr``
     - 146
     - 7.4
     - 6.4
     - 6.2
   * - ``clk_ring``
     - 31
     - 4.0
     - 3.6
     - 3.5
   * - ``clk_scan`` (shift)
     - 268
     - 41.0
     - 29.3
     - 21.7

Port budgets
------------

A budget counts from the clock's mean arrival at the block's registers, except the ``csi*`` inputs, which count from ``csi_clk`` at its pin. Input delays are the time outside the block before the pin, output delays the time outside after it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` max / min (ps)
     - ``shift`` max / min (ps)
   * - ``csi*_valid``, ``_sop``, ``_eop``, ``_data``
     - ``csi_clk`` / ``clk_scan``
     - 1,700 / 0
     - 5,000 / 0
   * - ``usb_tx_valid``, ``_sop``, ``_eop``, ``_data``
     - ``clk_core`` / ``clk_scan``
     - 375 / 0
     - 5,000 / 0
   * - ``usb_tx_ready``, ``usb_ack_*``
     - ``clk_core`` / ``clk_scan``
     - 375 / 0
     - 5,000 / 0
   * - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring`` / ``clk_scan``
     - 5,000 / 0
     - 5,000 / 0
   * - ``scan_in*``, ``scan_out*``
     - ``clk_core`` / ``clk_scan``
     - 470 / 0
     - 5,000 / 0
   * - ``rst_*``
     - asynchronous
     - pin to first synchronizer stage within 941 ps (``rst_ring_n`` 10 ns)
     - 5,000 / 0

Every input is driven by a BUFx4_ASAP7_75t_R and every output loaded with 5 fF. The level above uses ``constraints/vsb_func.sdc`` and ``vsb_shift.sdc`` in a flow that has the sign-off tool, and the resolved copies in the views anywhere else.

Slack at the ports on R17's ECO database and sign-off's extraction, the worst over each group, from the views check:

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` setup SS
     - ``func`` hold FF
     - ``shift`` setup SS
     - ``shift`` hold FF
   * - ``csi*`` inputs
     - +1,763.4
     - +24.5
     - +4,461.1
     - +9.8
   * - ``usb_tx`` outputs
     - +340.8
     - +43.3
     - +4,498.7
     - +52.2
   * - ``usb_tx_ready``
     - +54.5
     - +21.4
     - +4,224.2
     - +12.4
   * - ``usb_ack`` inputs
     - +302.6
     - +17.1
     - +4,472.4
     - +8.1
   * - ``ring_in`` inputs
     - +4,155.7
     - +33.0
     - +4,189.9
     - +13.0
   * - ``ring_out`` outputs
     - +4,410.3
     - +61.8
     - +4,370.4
     - +79.2
   * - ``scan_in`` inputs
     - +76.6
     - +24.4
     - +4,381.8
     - +25.1
   * - ``scan_out`` outputs
     - +145.0
     - +65.2
     - +4,445.7
     - +52.3
   * - ``rst_*``
     - +743.4
     - no hold check
     - +4,466.2
     - +8.7

All figures are in ps. ``usb_tx_ready`` has the least setup slack because it drives the egress skid select and load enables directly (Braeburn-VSB plan, section "Egress"). In R17 it reads +54.5 ps at SS, against +12.5 ps in R16. Hold buffers on its path can take its setup at SS below zero in the ECO stage, and the last setup round, which sizes cells and keeps every hold buffer, repairs it.

Inside the block, hold at FF is +6.4 ps in ``func`` and +5.8 ps in ``shift`` (R17 sign-off, worst over every register). Hold inside a block can read 4 to 6 ps worse when the chip is timed flat with the block's netlist and SPEF, since the level above's clock tree and its extraction at the block's edge differ from the block's own. The ECO repairs hold against a margin of 8 ps for that. In R17 the last round in scan shift at FF (330 hold buffers) ended at +3.8 ps on its own extraction once its new nets were routed, and sign-off reads +5.8 ps, which flat timing at the level above can use up, so a flat hold run at the level above should look at scan shift at FF first.

Resets
------

The four reset pins are active low and asynchronous, and each passes its own two-flop synchronizer. Each may be asserted alone, at any time and in any order. The minimum low time of each pin, what it does to traffic in flight, how long after its assertion each domain is in reset and how long after its release each domain takes traffic again are given in Braeburn-VSB interface, section "Resets". In short, ``rst_core_n`` restarts all three PLL domains together and empties the retry buffer, so the link layer must be reset with it, since sequence numbers restart at 0. ``rst_half_n`` and ``rst_qtr_n`` restart the pool and tiler, or the receivers, alone. ``rst_ring_n`` returns ``STREAM_ENABLE`` and ``LINES_PER_TILE`` to their defaults in every domain, so the ring controller must write them again after it.

After its own reset a destination domain loads the ring's current configuration before it takes any traffic, so a reset of the core, half or quarter domain alone needs no configuration reload.

Configuration ring
------------------

The ring node moves one byte per ``clk_ring`` cycle with one cycle of latency. A frame is three bytes (write flag and hop count, address, data), and a frame with hop count 0 is executed by this node. Braeburn-VSB interface, section "Configuration ring", gives the frame format and the register map:

.. list-table::
   :header-rows: 1

   * - Address
     - Registers
   * - 0x00, 0x01
     - ``ID`` (0x56), ``VERSION`` (0x01), read only
   * - 0x02, 0x03
     - ``STREAM_ENABLE``, ``LINES_PER_TILE``, read and write
   * - 0x10 to 0x1F
     - per stream: ``DROPPED_LINES``, ``CRC_ERRORS``, ``ECC_CORRECTED``, ``ECC_ERRORS``
   * - 0x20, 0x21
     - ``RETRIES``, ``ACK_ERRORS``

A write reaches its domain within 16 ``clk_ring`` cycles. The status counters saturate at 255, each is kept in one domain, and a read returns a copy at most 64 ``clk_ring`` cycles old except while the counting domain is in reset. What each reset leaves in the counters is in section "Status counters" of the interface.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, of 1,324 or 1,325 flops in R17 (10,593 in all), every flop of the block included. They shift with ``test_mode`` and ``scan_en`` at 1 on a 100 MHz clock on ``clk_core``. In functional mode both pins are held at 0. The chains use SDFH flops, whose output is inverted, and an even length passes the data through uninverted. The flow writes the chain order beside the database (``build/flow/scan_chains.txt``), and ``make check-scan-shift`` gives every pattern back after each chain's length (R17).

Power
-----

``VDD`` and ``VSS`` are the supply pins. The grid has M1 rails, M5 and M6 straps, M7 straps every 21.6 um, and an M8 and M9 mesh (M8 every 10.8 um, M9 every 25 um) that carries power only (Braeburn-VSB plan, section "Floorplan"). The level above feeds the M9 straps from bumps.

Sign-off assumes bumps every 50 um on each rail, with three feed points 6 um apart along the M9 strap under each (``[power]`` in ``signoff/vsb.toml``):

.. list-table::
   :header-rows: 1

   * - Rail
     - Strap x (um)
     - Bump rows, centre y (um)
   * - ``VDD``
     - 20.91, 70.91, 120.91, 170.91
     - 15.26, 65.26, 115.26
   * - ``VSS``
     - 58.41, 108.41, 158.41, 208.41
     - 37.06, 87.06, 137.06

Every macro is taken at 2.0 mW, the retry banks' figure, also for the pool banks, whose figure is 1.2 mW. With ideal supplies at those points the static drop is 1.95% (13.6 mV) on ``VDD`` and 2.70% (18.9 mV) on ``VSS`` (R17), against 3% per rail. A drop ahead of the bumps adds to these and comes out of the same 3%. Power at TT with the activity of the workload run's reference lines is 69.9 mW, 55.7 mW of it in the macros (R17).

Measured figures
----------------

The figures follow the definitions of Braeburn-VSB plan, section "Figures", and each row names the commits of the testbench and of the RTL that gave it. They are RTL figures and do not change with the layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Conditions
     - Value
     - Testbench and RTL
   * - Sustained throughput
     - four cameras offering 4.4 Gbps each at a fixed line period, acknowledges 1.0 us after each packet, 12 or 13 measured lines after two warm-up lines, each camera's rate over its own first to last measured trailer, no line dropped
     - 17.60 Gbps with 1,600-byte lines, 17.58 Gbps with 1,376-byte lines (the figure), every camera at 4.388 Gbps or more
     - testbench 442d118 on RTL cbcce70. Run R17 reads the figure, 17.58 Gbps, with the testbench of b345a13 on RTL 84455f3.
   * - Absorption
     - from the 4 Gbps workload at the worst phase of a sweep, acknowledges stopped, then every camera back to back at 6 Gbps; from the commit of the eighth unacknowledged packet to the first ingress word refused; and a 4,000 ns hold at every phase
     - 4,388.3 ns with 1,600-byte lines, 4,340.3 ns with 248-byte lines at ``LINES_PER_TILE`` 8 (seven a tile), 4,197.3 ns with 505-byte lines at ``LINES_PER_TILE`` 4 (three a tile), write points inside segments, no hold losing a line (992 phases)
     - the sweep with testbench 62b6554 (``make bench-probes``) on RTL 84455f3. Run R17's bench, which has no probes, reads 4,290.5 ns at the reference line and 4,100.4 ns at 505-byte lines, with the testbench of b345a13 on RTL 84455f3.
   * - Absorption, limit case
     - four cameras back to back at 6 Gbps from aligned starts, acknowledges stopped 4,880 ns later, same end point
     - 4,157.8 ns
     - testbench 62b6554 with probes on RTL 84455f3
   * - Replay latency
     - egress idle, retry at the port to the first replayed word
     - 3 cycles
     - testbench 442d118 on RTL cbcce70, and the same in run R17 (testbench b345a13 on RTL 84455f3)

The specification asks for 4 us of absorption. Since the lines of a stream share segments and the tile queue holds eleven tiles, the bench meets it at the reference line, at 248-byte lines and at 505-byte lines, and holds the window full for 4,000 ns without losing a line (Braeburn-VSB plan, section "Supported line lengths", which lists the line lengths that the block carries at the workload and those for which absorption holds). These figures are of the RTL. Run R17 laid out RTL 84455f3 and gives the other figures of these notes. Its layout passed every sign-off check but one routing marker, an M3 corner spacing between nets ``_025455_`` and ``net21876`` at (128.295, 71.844) um. Run R18 routed those two nets again around the spot, and its sign-off is SIGNOFF PASS with the same figures (release 1.5). The limit case offers 24 Gbps before the stall, above what the window carries, and is a limit of the design.

Estimates
---------

- The macros have only a typical Liberty view, used at every corner under a derate of 0.90 early and 1.10 late. The slack of paths through them, and the views' arcs where such a path reaches a port, are estimates.
- The macros' power and the IR drop rest on their Liberty and the 2.0 mW taken for each, and the activity comes from a run without cell delays, so glitch power is left out.
- The line lengths that the pool absorbs and the window carries are estimates of a model (Braeburn-VSB plan, section "Supported line lengths").
- The views' output delays above 92 fF of load are extrapolated from their tables.
