R11: release run
================

``make signoff THREADS=10 ROUTE_THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran from a clean clone of commit ac12742 into an empty build folder. Synthesis to the final database took 48 minutes. Its first ECO stage then swapped the pins of one cell in the setup round and left that cell's wires on the old pins, since the ECO compared each cell's master and place only. The run was stopped during the views, before sign-off. Commit d8c7508 notes each cell's pin nets as well, and ``make signoff`` with the same settings was started again in the same clone, moved to d8c7508. The content stamps kept synthesis to the final database, which d8c7508 does not change, and the ECO stage, the views, sign-off, the own checks and the reports ran again. The commits after d8c7508 change only documents, run records and signoff/pending. The ECO stage took 47 minutes, the views 12, sign-off 16, the own checks 27 (15 of them the views check until its time-out) and the reports about 8.

RTL
---

The RTL is that of commit cbcce70. It differs from the freeze at 4e6194a by two changes, each for a failing bench case (Braeburn-VSB design review, P3):

- 630cd89: a line lost at its header behind a full tile queue reached ``DROPPED_LINES`` only when its count, carried in a later ``LINE_END``, left the receiver's and the pool's queues. The receiver now pulses ``line_lost`` and the pool counts it in its next phase cycle.
- cbcce70: the bench's check at the swept phases then failed on every one of 1,060 phases on lines that the receiver drops for room, counted at their line end. The receiver pulses for those too, with a line tag, so that a line also dropped by the pool counts once.

The bench case ``+test=drop_count`` holds the phase that failed first and the worst swept phase. On the frozen RTL (``make drop-count-frozen``) it fails::

   BENCH FAIL at 33575.428 ns (core cycle 35673): late count phase: DROPPED_LINES[3] read 0 in a read begun
   at 21089.1 ns, but stream 3 had lost 2 lines by then, 1 of them ending more than 751.3 ns before the read

and on cbcce70 it passes, as every other bench run does.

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
     - no overflow, 23.1% of M1 to M7 used
   * - final database
     - +4.8 / +20.3 / +92.4
     - detailed route 19 minutes, 0 violations

ECO stage
---------

The tree step, on sign-off's extraction of the final database::

   [INFO FLW-0150] clk_core: mean arrival 364.1 ps, then 364.1 ps, against 350 +- 30
   [INFO FLW-0150] clk_half: mean arrival 388.8 ps, then 404.6 ps, against 420 +- 30
   [INFO FLW-0150] clk_qtr: mean arrival 385.0 ps, then 408.4 ps, against 420 +- 30
   [INFO FLW-0152] 5 clock buffers swapped for their RVT twins
   [INFO FLW-0153] clk_core/clk_half crossing spread 76.2 ps, then 69.5 ps after 12 leaf swaps
   [INFO FLW-0155] clk_core: mean arrival 364.1 ps, then 364.1 ps after 0 root buffers swapped, crossing spread 69.5 ps

``clk_half`` came out of the tree at 388.8 ps, below its window, and the step slowed it to 404.6 ps, which widened the crossing spread to 76.2 ps before the leaf swaps took it to 69.5 ps. No margin was left to bring ``clk_core`` nearer 350 ps.

.. list-table::
   :header-rows: 1

   * - Round
     - Repairs
     - Result on the round's own extraction
   * - setup, func, SS (sizing, Vt and pin swaps only)
     - 2 endpoints below 10 ps, one cell's pins swapped, its 4 nets routed again
     - setup +5.9 / +20.3 / +114.0 ps
   * - slew and hold, func, SS
     - 23 buffers on 15 slew nets, 60 hold buffers
     - setup +5.7 / +20.0 / +113.1 ps
   * - hold, func, FF
     - 151 hold buffers
     - hold +5.1 / +4.9 / +4.9 ps
   * - hold, shift, FF
     - 216 hold buffers
     - hold +4.4 ps

Sign-off
--------

Sign-off (runs/signoff.csv holds the 16 figures that ``--record`` wrote) passed 26 checks and failed one item of slack::

   FAIL  slack        35 of 36 items passed, 186 s
         fail hold/func/SS: -0.008651 ns (at least 0), scan_in[0] to u_tiler.tiles[5][123]$_DFFE_PP_/SI;
         1 of 20042 endpoints miss, by 0.008651 ns in all
   OPEN  goals        4 of 5 items passed, 0 s
   PASS  drc          3 of 3 items passed, 833 s
   PASS  lvs          7 of 7 items passed, 241 s
   PASS  routing      5 of 5 items passed, 787 s
   SIGNOFF FAIL vsb (not signed off): 26 passed; failed: slack; open: goals

The miss is the path from ``scan_in[0]`` to the first flop of scan chain 0, a ``clk_half`` flop of the tiler, in the functional mode, where the scan inputs carry no data. Sign-off counts the port's budget from a ``clk_core`` register whose clock arrives at 338 ps, and the flop's clock at 430 ps, so the slow corner binds this hold check (+15.8 ps at FF). The ECO repairs slow-corner hold in its second round, and this path came out 8.7 ps short after the rounds that follow; why the second round left it is not yet known. The fix is a last slow-corner hold round in the functional mode after the scan shift round; it was not run, since it needs another ECO stage, views and sign-off. The miss is listed in signoff/pending (commit aa935e5), and sign-off run again on the same database with that list (``signoff run signoff/vsb.toml --out build/signoff/vsb_open``, at aa935e5) gave::

   OPEN  slack        35 of 36 items passed, 543 s
   SIGNOFF OPEN vsb (not signed off): 27 passed; open: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults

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
     - -8.7 (1 endpoint)
     - +7.8
     - +5.0
   * - shift
     - +4,205.1
     - +4,366.8
     - +4,451.4
     - +5.9
     - +5.7
     - +4.4

Per clock (``make timing-table``, one mode and corner a session on sign-off's extraction, WNS in ps, TNS 0 except where a miss is shown)::

   func  SS setup clk_core +5.9   clk_half +20.3   clk_qtr +113.6   clk_ring +4,219.5
   func  SS hold  clk_core +20.7  clk_half -8.7 (1 endpoint, TNS -8.7)  clk_qtr +12.3  clk_ring +34.0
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

Every setup path of ``clk_core`` within 20 ps starts at a late ``clk_core`` register (393 to 397 ps) and ends at an early packer register (333 ps): the half domain's reset register, which drives about 4,000 loads through its buffer tree, and the retry's ``current_new``. The hold paths at FF sit at the 5 ps that the ECO left.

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
     - +151.2
     - +5.2

The acknowledges and the tile-queue timestamp do not cross between PLL clocks in this netlist: acknowledges enter at the egress on ``clk_core`` and stay there, and the tiler stamps line starts from its own ``clk_half`` time registers. The clock-tree check puts the crossing registers' spread at 67.3 ps between ``clk_core`` and ``clk_half``, 56.8 ps between ``clk_core`` and ``clk_qtr`` and 46.7 ps between ``clk_half`` and ``clk_qtr``.

Layout, power and size
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - R11
   * - cells synthesized / placed
     - 59,380 / 63,793
     - 59,785 / 64,739
   * - cell area, utilization
     - 9,219.3 um2, 61.5%
     - 9,312.1 um2, 61.8%
   * - wire length
     - 508,394 um
     - 511,165 um
   * - DRC, router, LVS
     - 0, 0, clean
     - 0, 0, clean (0 opens of 65,810 nets, 0 shorts)
   * - IR drop VDD / VSS
     - 1.92% / 2.66%
     - 1.92% / 2.68%
   * - power at TT
     - 68.1 mW (whole workload run)
     - 68.8 mW (reference lines only), 55.7 mW in the macros
   * - clock slew, worst
     - 35.0 ps
     - 38.0 ps
   * - SLVT
     - 4.5%
     - 4.6%

Own checks
~~~~~~~~~~

::

   xprop_reset: PASS, every control output known after reset, 512 core and 32 ring samples
   scan_shift: PASS, eco.odb: chains 0 to 7 of 1204, 1204, 1204, 1205, 1205, 1205, 1205, 1204 flops give their
               pattern back after their length, 9636 of 9636 scan flops
   vt_share: PASS, SLVT 4.6% of 64739 cells, limit 32%
   clock_tree: clk_core insertion  364.4 ps, target 350 +- 30
   clock_tree: clk_half insertion  401.9 ps, target 420 +- 30
   clock_tree: clk_qtr  insertion  408.4 ps, target 420 +- 30
   clock_tree: clk_core 2117 flops skew 22.1, clk_half 4092 flops skew 48.3, clk_qtr 3238 flops skew 31.0 ps
   clock_tree: crossing clk_core/clk_half  545/1057 flops ... skew 67.3 ps
   clock_tree: PASS, skew within 80 ps in every domain and at every crossing, insertion within 30 ps of target
   views: abstract 213.84 x 153.36 um (die 213.84 x 153.36), east 43 pins on M4, south 42 pins on M5, west 141 pins on M4
   views: func SS   usb_tx_ready     setup flat    +50.4 view    +51.5 ( +1.1)  hold flat    +40.2 view    +40.4 ( +0.2)
   views: func SS   scan inputs      setup flat   +151.2 view   +152.2 ( +1.0)  hold flat     -8.7 view     -8.5 ( +0.2)
   views: func FF   usb_ack inputs   setup flat   +419.8 view   +420.2 ( +0.4)  hold flat    +10.9 view    +10.9 ( +0.0)
   views: FAIL, openroad (flat) did not finish: ... timed out after 900 seconds

The views check **failed**: its flat timing of the block in scan shift at SS did not finish within the check's 900 s limit, so neither shift comparison ran. Up to then every port group of the functional views agreed with the flat block within 1.2 ps at SS and FF, and the abstract matched the ports and sides. On R8's database the same session took about a minute; the cause on R11's database is not found, and the check is listed in signoff/pending.

The pictures (``make unit-images``, ``make eco-image``) are runs/final.png, runs/units.png and runs/clock_tree.png.

The target ended with ``signoff: vsb failed`` and ``own checks failed: check-views``; the reports (``timing-table``, ``timing-paths``, ``clock-corners``, ``unit-images``) all ran. ``make clock-corners`` gives the mean insertion of clk_core, clk_half and clk_qtr as 274.5, 289.2 and 295.1 ps at TT and 222.4, 226.7 and 230.8 ps at FF.

Not run
~~~~~~~

- The last slow-corner hold round that would close the scan input's hold.
- The Murphi retry models ran on this commit (``make model``: 1,730,880 states in 19 s and 188,060 states in 140 s, both passing), unchanged since they last passed.
- The views check's scan shift comparisons (time-out above). The views were not used at a level above.
