R12: release run
================

``make signoff THREADS=10 ROUTE_THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 23a41c5 into an empty build folder, in one run without a restart. It took 2 hours 29 minutes: 46 minutes to the final database, 57 for the ECO stage, 12 for the views, 14 for sign-off, 8 for the own checks and 11 for the reports. The target ended with status 0. The commits after 23a41c5 change only documents, run records, runs/signoff.csv and the pictures.

The verdict::

   SIGNOFF OPEN vsb (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one open item is the absorption goal, listed in signoff/pending (2,140.8 ns against 4,000 ns). Every other check of sign-off passed, slack among them (36 of 36 items), and every own check passed.

Changes since R11
-----------------

The RTL is that of cbcce70, as in R11 (runs/r11_signoff.rst gives its two changes after the freeze at 4e6194a). Three changes reach this run:

- c897e19: the ECO stage has a fifth round, hold at SS in the functional mode after the scan shift round. R11 had left one hold miss there (-8.7 ps at SS, ``scan_in[0]`` to the first flop of scan chain 0).
- c897e19: the views check reads each port's slack from the timing graph and traces only the worst port's path. A path search from a whole group of inputs had not ended in scan shift on R11's database, and the check had timed out.
- 23a41c5: the bench's directed run has sixteen rounds of room losses in a full pool, one at each line tag, which catch sign-off's mutant 27.

Synthesis, placement, the clock tree, routing and the first four ECO rounds gave the same figures as R11 at every stage, since their inputs did not change and the thread count was the same.

Placement to the final database
-------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps), clk_core / clk_half / clk_qtr
     - Notes
   * - clock tree, after repair
     - +1.6 / +44.9 / +160.7
     - core tree padded to 407.3 ps on placement estimates
   * - global route, after repair
     - +2.5 / +1.8 / +98.6
     - no overflow
   * - final database
     - +4.8 / +20.3 / +92.4
     - 0 detailed-route violations

ECO stage
---------

The tree step, on sign-off's extraction of the final database::

   [INFO FLW-0150] clk_core: mean arrival 364.1 ps, then 364.1 ps, against 350 +- 30
   [INFO FLW-0150] clk_half: mean arrival 388.8 ps, then 404.6 ps, against 420 +- 30
   [INFO FLW-0150] clk_qtr: mean arrival 385.0 ps, then 408.4 ps, against 420 +- 30
   [INFO FLW-0152] 5 clock buffers swapped for their RVT twins
   [INFO FLW-0153] clk_core/clk_half crossing spread 76.2 ps, then 69.5 ps after 12 leaf swaps
   [INFO FLW-0155] clk_core: mean arrival 364.1 ps, then 364.1 ps after 0 root buffers swapped, crossing spread 69.5 ps

.. list-table::
   :header-rows: 1

   * - Round
     - Repairs
     - Result on the round's own extraction
     - Minutes
   * - setup, func, SS (sizing, Vt and pin swaps only)
     - one cell's pins swapped, its 4 nets routed again
     - setup +5.9 / +20.3 / +114.0 ps
     - 11
   * - slew and hold, func, SS
     - 23 buffers on 15 slew nets, 60 hold buffers
     - setup +5.7 / +20.0 / +113.1 ps
     - 12
   * - hold, func, FF
     - 151 hold buffers
     - hold +5.1 / +4.9 / +4.9 ps
     - 13
   * - hold, shift, FF
     - 216 hold buffers
     - hold +4.4 ps
     - 10
   * - hold, func, SS (new)
     - 1 hold buffer on ``scan_in[0]``'s path, 3 nets routed again
     - hold at SS from -8.7 to +7.3 ps on clk_half, setup unchanged (+5.9 / +20.3 / +113.6 ps)
     - 8

The last round's report before and after its repair::

   ss  hold  clk_half         wns      -8.7 ps  tns        -8.7 ps  violations 1
   ss  hold  clk_half         wns       7.3 ps  tns         0.0 ps  violations 0

The cause of R11's miss was found on this run's round databases, each timed at SS in the functional mode on its own extraction. After the setup round, ``scan_in[0]``'s port buffer drove a detoured wire of 35.9 fF to the flop (70 ps of wire delay), and the path met hold by 0.3 ps, under the round's 5 ps margin. The slew and hold round put a hold buffer ahead of the port buffer and judged the path with that old wire. Since a cell whose pin nets change has all its nets routed again, the port buffer's output was then routed anew, at 18.9 fF and 31 ps, and the path read -10.5 ps on that round's extraction (-11.1 after the FF round in the functional mode, -8.7 after the shift round). The fast-corner rounds did not see it, since the path has +15.8 ps at FF. The new last round repairs on the extraction of the database that every other round has routed, so only its own few nets are judged on estimates.

Sign-off
--------

runs/signoff.csv holds the 16 figures that ``--record`` wrote. Every check but the goals passed (some of its lines)::

   PASS  lvs          7 of 7 items passed, 245 s
   PASS  slack        36 of 36 items passed, 256 s
   PASS  routing      5 of 5 items passed, 656 s
   PASS  gatesim      24 of 24 items passed, 698 s
   PASS  clocks       19 of 19 items passed, 703 s
   PASS  ir           2 of 2 items passed, 733 s
   PASS  drc          3 of 3 items passed, 771 s
   PASS  mutants      2 of 2 items passed, 842 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_min_absorption_ns: 2140.8 (at least 4000) [open: ...]
   SIGNOFF OPEN vsb (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack per mode and corner (sign-off, worst over every clock, ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +5.9
     - +200.5
     - +243.8
     - +7.3
     - +7.8
     - +5.0
   * - shift
     - +4,205.1
     - +4,366.8
     - +4,451.4
     - +5.9
     - +5.7
     - +4.4

The worst hold at SS in the functional mode is now a scan path inside the block (``u_packer.buffer_data[1][26]`` to ``u_tiler.tiles[6][117]``, +7.3 ps), and ``scan_in[0]``'s path reads +14.3 ps in the views check. Per clock (``make timing-table``, one mode and corner a session on sign-off's extraction, WNS in ps, TNS 0 everywhere)::

   func  SS setup clk_core +5.9   clk_half +20.3   clk_qtr +113.6   clk_ring +4,219.5
   func  SS hold  clk_core +20.7  clk_half +7.3    clk_qtr +12.3    clk_ring +34.0
   func  TT setup clk_core +200.5 clk_half +221.5  clk_qtr +215.4   clk_ring +4,375.6
   func  TT hold  clk_core +12.2  clk_half +7.8    clk_qtr +10.4    clk_ring +19.6
   func  FF setup clk_core +280.9 clk_half +262.9  clk_qtr +243.8   clk_ring +4,461.0
   func  FF hold  clk_core +5.1   clk_half +5.0    clk_qtr +5.1     clk_ring +11.4
   shift SS setup clk_scan +4,205.1, hold +5.9; TT setup +4,366.8, hold +5.7; FF setup +4,451.4, hold +4.4

Worst paths
~~~~~~~~~~~

The five worst setup paths of each PLL clock at SS and hold paths at FF in the functional mode, on the ECO database and sign-off's extraction (``make timing-paths``). Launch and capture are the clock arrivals at the two registers; cells and wires split the data path's delay.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Startpoint to endpoint
     - Launch, capture (ps)
     - Data path
   * - setup clk_core
     - +5.9
     - ``u_retry.current_new`` to ``u_packer.read_ptr[0]``
     - 396.9, 332.9
     - 20 stages, cells 718.2 ps, wires 133.8 ps
   * - setup clk_core
     - +7.9
     - ``g_rx[0].u_rx.pool_rst`` (the half domain's reset register) to ``u_packer.read_ptr[3]``
     - 393.4, 334.2
     - 21 stages, cells 703.9, wires 161.9
   * - setup clk_core
     - +17.4, +18.0
     - ``half_phase`` (divider) to ``u_packer.buffer_data[3][46]``, ``[3][44]``
     - 30.4, 332.7
     - 31 stages, cells 1,101.6, wires 81.6
   * - setup clk_core
     - +19.0
     - ``g_rx[0].u_rx.pool_rst`` to ``u_packer.read_ptr[2]``
     - 393.4, 332.9
     - 20 stages, cells 685.6, wires 161.5
   * - setup clk_half
     - +20.3 to +36.0
     - ``_108962_`` (a pool register) to ``u_pool.next_seg[483]`` to ``[488]``, five endpoints
     - 442.7, 363.1
     - 30 stages, cells 1,636.5, wires 110.6, largest stage a NAND2x1 of 115.3
   * - setup clk_qtr
     - +113.6 to +139.2
     - ``g_rx[0].u_rx.pool_rst`` to the receivers' queue pointers and ``ent_valid``
     - 393.4, 374.6
     - 15 to 16 stages, cells 615.7, wires 69.7
   * - hold clk_core, FF
     - +5.1 to +5.7
     - retry descriptors to the egress skid and the retry's own registers, packer buffer to buffer
     - 207.7, 241.8
     - one stage of 32 to 39 ps
   * - hold clk_half, FF
     - +5.0 to +5.4
     - tiler open-tile registers to the tile queue and the time registers, pool write queue
     - 204.2, 239.8
     - one stage of 31 to 37 ps
   * - hold clk_qtr, FF
     - +5.1 to +6.2
     - receiver queue entries to the staging and queue registers
     - 211.1, 248.7
     - one stage of 34 to 37 ps

Every setup path of ``clk_core`` within 20 ps starts at a late ``clk_core`` register (393 to 397 ps) and ends at an early packer register (333 ps): the half domain's reset register, which drives about 4,000 loads through its buffer tree, and the retry's ``current_new``. The hold paths at FF sit at the 5 ps that the ECO left. These paths and figures are the same as R11's, since the new round changed only ``scan_in[0]``'s path.

Crossings
~~~~~~~~~

Every endpoint of a path between two PLL clocks, grouped by the units of its launching and capturing register (``make timing-paths``), with the worst setup slack at SS and hold slack at FF in the functional mode (ps). Registers that synthesis named after a top-level wire are placed by that name (``lk_*`` pool link, ``rt_*`` packer returns, ``g_rx[0].u_rx.pool_rst`` and ``g_rx[0].u_rx.rst`` the reset registers of the half and quarter domains).

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Endpoints
     - Setup SS
     - Hold FF
   * - receiver to pool write (entries, ``line_lost``)
     - clk_qtr to clk_half
     - 1,176
     - +591.8
     - +15.7
   * - pool ready back to the receivers
     - clk_half to clk_qtr
     - 32
     - +1,200.6
     - +40.1
   * - tile read to packer (``lk_*``)
     - clk_half to clk_core
     - 540
     - +225.7
     - +29.2
   * - credits and segment returns to the pool (``rt_*``)
     - clk_core to clk_half
     - 7
     - +681.2
     - +10.5
   * - phase flag to the pool
     - clk_core to clk_half
     - 1
     - +685.7
     - +25.9
   * - half domain's reset to pool, crossbar, tiler, ring copy and ready flags
     - clk_core to clk_half
     - 975
     - +157.0
     - +35.0
   * - quarter domain's reset to the receivers and the ring copy
     - clk_core to clk_qtr
     - 398
     - +113.6
     - +15.9
   * - scan inputs of the next flop in a chain, all six directions
     - every pair
     - 1,251
     - +151.1
     - +5.2

The acknowledges and the tile-queue timestamp do not cross between PLL clocks in this netlist: acknowledges enter at the egress on ``clk_core`` and stay there, and the tiler stamps line starts from its own ``clk_half`` time registers. The clock-tree check puts the crossing registers' spread at 67.3 ps between ``clk_core`` and ``clk_half``, 56.8 ps between ``clk_core`` and ``clk_qtr`` and 46.7 ps between ``clk_half`` and ``clk_qtr``.

Layout, power and size
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R12
   * - cells synthesized / placed
     - 59,785 / 64,739
     - 59,785 / 64,740
   * - cell area, utilization
     - 9,312.1 um2, 61.8%
     - 9,312.1 um2, 61.8%
   * - wire length
     - 511,165 um
     - 511,166 um
   * - DRC, router, LVS
     - 0, 0, clean
     - 0, 0, clean (0 opens of 65,811 nets, 0 shorts)
   * - IR drop VDD / VSS
     - 1.92% / 2.68%
     - 1.92% / 2.68% (13.5 mV / 18.8 mV)
   * - power at TT
     - 68.8 mW
     - 68.8 mW (reference lines only), 55.7 mW in the macros
   * - clock slew, worst
     - 38.0 ps
     - 38.0 ps
   * - port registers' skew, worst at SS
     - 42.4 ps (clk_scan)
     - 42.4 ps (clk_scan), limit 500
   * - SLVT
     - 4.6%
     - 4.6% (2,957 of 64,740 cells)

Own checks
~~~~~~~~~~

::

   xprop_reset: PASS, every control output known after reset, 512 core and 32 ring samples
   scan_shift: PASS, eco.odb: chains 0 to 7 of 1204, 1204, 1204, 1205, 1205, 1205, 1205, 1204 flops give their
               pattern back after their length, 9636 of 9636 scan flops
   vt_share: PASS, SLVT 4.6% of 64740 cells, limit 32%
   clock_tree: clk_core insertion  364.4 ps, target 350 +- 30
   clock_tree: clk_half insertion  401.9 ps, target 420 +- 30
   clock_tree: clk_qtr  insertion  408.4 ps, target 420 +- 30
   clock_tree: crossing clk_core/clk_half  545/1057 flops  clk_core 353.9 to 374.3, clk_half 381.5 to 421.2, skew 67.3 ps
   clock_tree: PASS, skew within 80 ps in every domain and at every crossing, insertion within 30 ps of target
   views: func SS   scan inputs      setup flat   +151.1 view   +152.2 ( +1.1)  hold flat    +14.3 view    +14.5 ( +0.2)
   views: shift SS  usb_tx_ready     setup flat  +4205.1 view  +4206.2 ( +1.1)  hold flat    +47.6 view    +47.8 ( +0.2)
   views: shift FF  ring inputs      setup flat  +4472.5 view  +4472.7 ( +0.2)  hold flat     +4.6 view     +4.7 ( +0.1)
   views: PASS, 70 slacks in 4 runs within 3 ps of the flat block, abstract as the ports and the floorplan's edges
   own checks: all passed

The views check compared 70 slacks in the four runs (func and shift at SS and FF). The largest difference between a view and the flat block was 1.2 ps. Its bad input (``make check-views-bad``, usb_tx_ready's setup margin moved by 50 ps and usb_tx_valid moved to the south edge in copies) was run on R11's views with the new script and failed on all three faults, as it must.

The pictures are runs/final.png (``make eco-image``, run in the same clone after the target), runs/units.png and runs/clock_tree.png (``make unit-images``). ``make clock-corners`` gives the mean insertion of clk_core, clk_half and clk_qtr as 274.5, 289.2 and 295.1 ps at TT and 222.4, 226.7 and 230.8 ps at FF.

Not run
~~~~~~~

- The Murphi retry models were not run again on this commit. Their sources have not changed since they passed (``make model``: 1,730,880 states in 19 s and 188,060 states in 140 s).
- The views were not used at a level above.
- No ECO was needed after sign-off.
