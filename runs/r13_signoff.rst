R13: release run with 8 ps of hold
==================================

``make signoff THREADS=10 ROUTE_THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran from a clean clone of commit b58360a into an empty build folder, in one run without a restart. It took 3 hours 34 minutes: 57 minutes to the final database, 99 for the ECO stage, 12 for the views, 19 for sign-off, 13 for the own checks and 13 for the reports. For its first 95 minutes the machine also ran a second ECO stage at 5 threads on a copy of R12's build (stopped once this run had caught up, and not used), and for 35 minutes CI at 4 jobs, so the stage times are longer than R12's. The target ended with status 0. The commits after b58360a change only documents, run records, runs/signoff.csv and the pictures.

The verdict::

   SIGNOFF OPEN vsb (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one open item is the absorption goal, listed in signoff/pending (2,140.8 ns against 4,000 ns). Every other check of sign-off passed, slack among them (36 of 36 items), and every own check passed.

Changes since R12
-----------------

One commit reaches this run, b58360a, and it changes only the ECO stage:

- The hold rounds leave 8 ps in place of 5. A block's hold reads 4 to 6 ps worse once it is timed flat at a level above, and R12 signed off at +4.4 ps (shift, FF) and +5.0 ps (func, FF).
- A sixth round repairs hold at SS in scan shift, after the functional one. In R12 the ring's snapshot registers bound hold there (+5.9 ps), and no fast-corner round judges them.

Synthesis, placement, the clock tree, routing, the final database, the ECO's tree step and its setup round gave the same figures as R12, since their inputs did not change and the thread count was the same (the timing reports of the clock tree, the global route and the final database match R12's byte for byte).

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Round
     - Repairs
     - Result on the round's own extraction
     - Minutes
   * - setup, func, SS (sizing, Vt and pin swaps only)
     - as R12: one cell's pins swapped, its 4 nets routed again
     - setup +5.9 / +20.3 / +114.0 ps
     - 14
   * - slew and hold, func, SS
     - 23 buffers on 15 slew nets, 103 hold buffers (R12: 60)
     - setup +5.3 / +21.6 / +113.1 ps
     - 17
   * - hold, func, FF
     - 390 hold buffers (R12: 151), 1,433 nets routed again; the router stopped once on a pin without an access point (below)
     - hold +7.5 / +6.8 / +8.0 ps; 103 routing violations left
     - 25
   * - hold, shift, FF
     - 412 hold buffers (R12: 216), 1,325 nets routed again
     - hold +5.8 ps; 0 routing violations
     - 14
   * - hold, func, SS
     - 1 hold buffer on ``scan_in[0]``'s path, 3 nets routed again
     - hold at SS from -7.6 to +10.3 ps on clk_half; setup +5.5 / +21.1 / +114.0 ps
     - 13
   * - hold, shift, SS (new)
     - none: hold was +9.2 ps, above the margin
     - setup +4,177.9 ps, hold +9.2 ps
     - 11

Hold at FF in scan shift reads 8.0 ps on the round's estimates and 5.8 ps once its 1,325 nets are routed and extracted. The 8 ps margin does not survive the routing of the new buffers' nets, and the ECO has no round that repairs hold at FF again on the finished wiring.

The functional FF round's router stopped in its third pass::

   [ERROR DRT-1231] Pin u_pool.g_stream\[0\].entry\[3\]\[63\]$_DFFE_PP_/SI does not have access point
   [WARNING FLW-0135] u_pool.g_stream\[0\].entry\[3\]\[63\]$_DFFE_PP_/SI had no access point, net _004119_ routed again

The flop had not moved. New hold buffers stood in the rows above and below it at its ends (``hold24534`` and ``hold20923``), where the padding of a site to either side of a new cell does not reach. The round destroyed the net's wires and ran the detailed router again in the same session, as it is written to. That second route began again with as many violations as the first (3,592 after its first pass) and stayed at 103 (58 shorts, 17 metal spacing, 14 end-of-line keep-outs and others, spread over the die) from its fifth pass to its sixty-fifth and last. The round does not fail on violations that the router leaves. It wrote its database, and the next round's router, in a new session, went from 1,591 violations after its first pass to 0 after its fifth. The later rounds and sign-off's DRC and routing checks read 0. A router that carries an error over into a second run in the same session, and a round that passes with violations left, are listed as weaknesses.

The functional SS round before its repair read the same kind of miss as R11's, on ``scan_in[0]``'s path::

   ss  hold  clk_half         wns      -7.6 ps  tns        -7.6 ps  violations 1
   ss  hold  clk_half         wns      10.3 ps  tns         0.0 ps  violations 0

Sign-off
--------

runs/signoff.csv holds the 16 figures that ``--record`` wrote. Every check but the goals passed (some of its lines)::

   PASS  lvs          7 of 7 items passed, 310 s
   PASS  slack        36 of 36 items passed, 358 s
   PASS  routing      5 of 5 items passed, 847 s
   PASS  gatesim      24 of 24 items passed, 920 s
   PASS  clocks       19 of 19 items passed, 872 s
   PASS  ir           2 of 2 items passed, 977 s
   PASS  drc          3 of 3 items passed, 1006 s
   PASS  mutants      2 of 2 items passed, 1101 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_min_absorption_ns: 2140.8 (at least 4000) [open: ...]
   SIGNOFF OPEN vsb (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack per mode and corner (sign-off, worst over every clock, ps; R12 in brackets):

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
     - +5.5 (+5.9)
     - +183.0 (+200.5)
     - +244.1 (+243.8)
     - +10.3 (+7.3)
     - +10.0 (+7.8)
     - +7.4 (+5.0)
   * - shift
     - +4,177.9 (+4,205.1)
     - +4,348.7 (+4,366.8)
     - +4,439.1 (+4,451.4)
     - +9.2 (+5.9)
     - +11.3 (+5.7)
     - +5.8 (+4.4)

Hold rose by 1.4 to 5.6 ps in every mode and corner. Setup at SS fell by 0.4 ps and at TT by 17.5 ps. Hold at FF in scan shift stays 0.2 ps under the 6 ps that the block aims to keep. Its worst path is the pool link's ``lk_data[54]`` to the packer's ``buffer_data[7][54]``. Per clock (``make timing-table``, one mode and corner a session on sign-off's extraction, WNS in ps, TNS 0 everywhere)::

   func  SS setup clk_core +5.5   clk_half +21.1   clk_qtr +114.0   clk_ring +4,219.7
   func  SS hold  clk_core +27.0  clk_half +10.3   clk_qtr +12.1    clk_ring +34.0
   func  TT setup clk_core +183.0 clk_half +222.2  clk_qtr +215.9   clk_ring +4,375.8
   func  TT hold  clk_core +14.6  clk_half +10.7   clk_qtr +10.0    clk_ring +19.6
   func  FF setup clk_core +268.6 clk_half +262.8  clk_qtr +244.1   clk_ring +4,461.0
   func  FF hold  clk_core +7.4   clk_half +7.9    clk_qtr +7.9     clk_ring +11.4
   shift SS setup clk_scan +4,177.9, hold +9.2; TT setup +4,348.7, hold +11.3; FF setup +4,439.1, hold +5.8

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
     - +5.5
     - ``u_retry.current_new`` to ``u_packer.read_ptr[0]``
     - 397.0, 332.9
     - 20 stages, cells 718.4 ps, wires 133.9 ps
   * - setup clk_core
     - +7.7
     - ``g_rx[0].u_rx.pool_rst`` (the half domain's reset register) to ``u_packer.read_ptr[3]``
     - 393.5, 334.2
     - 21 stages, cells 703.6, wires 162.2
   * - setup clk_core
     - +14.7, +15.4, +16.8
     - ``half_phase`` (divider) to ``u_packer.buffer_data[3][46]``, ``[3][44]``, ``[3][47]``
     - 30.4, 332.7 to 334.0
     - 31 stages, cells 1,101.0 to 1,102.6, wires 83.3 to 84.8
   * - setup clk_half
     - +21.1 to +36.8
     - ``_108962_`` (a pool register) to ``u_pool.next_seg[483]`` to ``[488]``, five endpoints
     - 443.1, 363.2 to 365.3
     - 30 stages, cells 1,636.6, wires 109.6, largest stage a NAND2x1 of 115.3
   * - setup clk_qtr
     - +114.0 to +140.0
     - ``g_rx[0].u_rx.pool_rst`` to the receivers' ``ent_valid`` and queue pointers
     - 393.5, 374.5 to 377.1
     - 15 to 16 stages, cells 583.6 to 615.1, wires 60.3 to 75.1
   * - hold clk_core, FF
     - +7.4 to +8.2
     - the ring's ``qtr_held[93]`` to the reset history, packer buffer to buffer, the retry's write data
     - 202.8 to 217.6, 232.5 to 244.0
     - one or two stages of 32 to 46 ps
   * - hold clk_half, FF
     - +7.9 to +8.4
     - tile queue and open-tile registers to the tile queue, the pool's read bank and the pool link
     - 205.1 to 207.9, 238.8 to 244.6
     - one stage of 34 to 37 ps
   * - hold clk_qtr, FF
     - +7.9 to +8.1
     - receiver staging and queue entries to their neighbours
     - 213.9 to 217.6, 251.3 to 253.5
     - one stage of 31 to 34 ps

The setup paths are R12's. Those of clk_core fell by 0.2 to 2.7 ps where hold buffers or rerouted nets now sit near them, and those of clk_half and clk_qtr rose by 0.4 to 0.8 ps. The hold paths at FF sit at about 8 ps, the new margin.

Crossings
~~~~~~~~~

Every endpoint of a path between two PLL clocks, grouped by the units of its launching and capturing register (``make timing-paths``), with the worst setup slack at SS and hold slack at FF in the functional mode (ps). The grouping is R12's.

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
     - +591.7
     - +15.6
   * - pool ready back to the receivers
     - clk_half to clk_qtr
     - 32
     - +1,200.1
     - +40.2
   * - tile read to packer (``lk_*``)
     - clk_half to clk_core
     - 540
     - +222.2
     - +30.5
   * - credits and segment returns to the pool (``rt_*``)
     - clk_core to clk_half
     - 7 (10 at FF)
     - +681.8
     - +10.5
   * - phase flag to the pool
     - clk_core to clk_half
     - 1
     - +686.3
     - +25.7
   * - half domain's reset to pool, crossbar, tiler, ring copy and ready flags
     - clk_core to clk_half
     - 975
     - +157.8
     - +35.2
   * - quarter domain's reset to the receivers and the ring copy
     - clk_core to clk_qtr
     - 398
     - +114.0
     - +16.0
   * - scan inputs of the next flop in a chain, all six directions, and ``scan_in`` to the first flop
     - every pair
     - 1,251
     - +152.3
     - +7.4

The acknowledges and the tile-queue timestamp do not cross between PLL clocks in this netlist, as in R12. The clock-tree check puts the crossing registers' spread at 67.5 ps between ``clk_core`` and ``clk_half``, 56.8 ps between ``clk_core`` and ``clk_qtr`` and 46.7 ps between ``clk_half`` and ``clk_qtr``.

Layout, power and size
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - R12
     - R13
   * - cells synthesized / placed
     - 59,785 / 64,740
     - 59,785 / 65,218
   * - cell area, utilization
     - 9,312.1 um2, 61.8%
     - 9,347.0 um2, 61.9%
   * - wire length
     - 511,166 um
     - 511,570 um
   * - DRC, router, LVS
     - 0, 0, clean
     - 0, 0, clean (0 opens of 66,289 nets, 0 shorts)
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
     - 42.5 ps (clk_scan), limit 500
   * - SLVT
     - 4.6%
     - 4.5% (2,957 of 65,218 cells)

The 478 more cells are hold buffers: 906 in all in the rounds against R12's 428 (the 23 slew buffers aside).

Own checks
~~~~~~~~~~

::

   xprop_reset: PASS, every control output known after reset, 512 core and 32 ring samples
   scan_shift: PASS, eco.odb: chains 0 to 7 of 1204, 1204, 1204, 1205, 1205, 1205, 1205, 1204 flops give their
               pattern back after their length, 9636 of 9636 scan flops
   vt_share: PASS, SLVT 4.5% of 65218 cells, limit 32%
   clock_tree: clk_core insertion  364.5 ps, target 350 +- 30
   clock_tree: clk_half insertion  402.1 ps, target 420 +- 30
   clock_tree: clk_qtr  insertion  408.4 ps, target 420 +- 30
   clock_tree: crossing clk_core/clk_half  545/1057 flops  clk_core 353.9 to 374.4, clk_half 381.7 to 421.4, skew 67.5 ps
   clock_tree: PASS, skew within 80 ps in every domain and at every crossing, insertion within 30 ps of target
   views: func SS   usb_tx_ready     setup flat    +23.4 view    +24.4 ( +1.0)  hold flat    +62.6 view    +62.8 ( +0.2)
   views: shift FF  reset inputs     setup flat  +4591.1 view  +4591.5 ( +0.4)  hold flat     +6.8 view     +7.0 ( +0.2)
   views: PASS, 70 slacks in 4 runs within 3 ps of the flat block, abstract as the ports and the floorplan's edges
   own checks: all passed

The views check compared 70 slacks in the four runs (func and shift at SS and FF). The largest difference between a view and the flat block was 1.2 ps. Its bad input (``make check-views-bad``, usb_tx_ready's setup margin moved by 50 ps and usb_tx_valid moved to the south edge in copies) was run on R13's views in the same clone after the target and failed on all three faults, as it must::

   views: FAIL, 3 faults (tolerance 3 ps): abstract pin usb_tx_valid differs from the port; abstract pin usb_tx_valid on the south edge, its group's is east; func SS usb_tx_ready setup slack -25.6 ps in the view, +23.4 flat, off by -49.0

``usb_tx_ready``'s setup at SS fell from +50.4 to +23.4 ps. Hold repair added delay to its path at FF (hold there rose from +11.5 to +22.2 ps). It is the port whose path the specification keeps to the skid select and its enable, and it still meets its 375 ps budget.

The pictures are runs/final.png (``make eco-image``, run in the same clone after the target), runs/units.png and runs/clock_tree.png (``make unit-images``). ``make clock-corners`` gives the mean insertion of clk_core, clk_half and clk_qtr as 274.5, 289.3 and 295.1 ps at TT and 222.5, 226.8 and 230.7 ps at FF.

Not run
~~~~~~~

- The Murphi retry models are not part of ``make signoff``. They were run in the same clone after the target (``make model``) and passed: 1,730,880 states in 19 s and 188,060 states in 130 s.
- The views were not used at a level above.
- No ECO was needed after sign-off.
