R16: release run of the shared-segment RTL
==========================================

``make signoff THREADS=10 ROUTE_THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 62de1de into an empty build folder. It was stopped twice, once after the ECO rounds and once after the own checks of the first restart, and restarted each time in the same clone after a fast-forward to a commit that adds to a stage after the ECO rounds. Make then started from that stage, since no input of an earlier stage had changed. The last invocation ran at commit c4b1184, which is release 1.4. It is therefore not one uninterrupted run: the stages up to the ECO rounds ran on 62de1de, whose inputs to them equal c4b1184's, and the rest on c4b1184.

The verdict of the last invocation::

   SIGNOFF PASS vsb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed (below). The target ended with status 0 (sign-off, own checks and reports all 0).

What changed since R14
----------------------

- The RTL of aac9d9c: a stream's lines share segments, and the tile queue holds eleven tiles (runs/absorption_sweep.rst). It was taken to global route in R15.
- The flow of a438507 (fixed core, no scan chain that starts on a ring flop) and 36f2132 (the ECO routes again every net whose stored wire is cut on a gcell line over its own pin).
- A stage after the ECO rounds, added during this run in two steps (below).

To the final database
---------------------

Sign-off counts 64,249 synthesized cells without the macros (64,263 with them, as in R15). The final database was written 64 minutes after the start: 29 of them in detailed routing, which ended at 0 violations, and 14 in the clock tree. Global route read +0.7 / +9.4 / +92.5 ps of setup on clk_core / clk_half / clk_qtr, as R15's last trial did, and the final database's own estimate read -2.9 ps on clk_core (4 endpoints), which the first ECO round repairs.

ECO rounds
----------

Every round routed in one session. None met DRT-1231 or ended with violations, so the retry in a new session never ran. This is the first whole ECO stage with 36f2132's rerouting of nets cut over their own pins (31 to 65 such nets a round).

.. list-table::
   :header-rows: 1

   * - Round
     - Repairs
     - Result on the round's own extraction
     - Minutes
   * - tree
     - 3 clock buffers to RVT, 7 leaf swaps: crossing spread 92.9 to 87.1 ps
     - clk_core 351.6 ps, clk_half 403.9 ps, clk_qtr 408.5 ps
     - 1
   * - setup, func, SS
     - 9 cells resized (8 Vt swaps), 102 nets routed again
     - setup -2.9 to +11.2 / +28.1 / +118.1 ps
     - 14
   * - slew and hold, func, SS
     - 12 slew buffers, 7 hold buffers, 399 nets
     - setup +11.0 / +28.1 / +122.5 ps
     - 14
   * - hold, func, FF
     - 215 hold buffers, 937 nets
     - hold +5.0 / +7.4 / +7.3 ps
     - 16
   * - hold, shift, FF
     - 818 hold buffers, 2,630 nets
     - hold +3.1 ps
     - 16
   * - hold, func, SS
     - 1 hold buffer, 40 nets
     - setup -2.3 / +26.8 / +121.9 ps; hold at SS +8.8 ps on clk_half
     - 15
   * - hold, shift, SS
     - 1 hold buffer, 39 nets
     - hold +8.9 ps
     - 14
   * - hold, shift, FF, last
     - 62 hold buffers, 265 nets
     - hold +8.0 ps
     - 15

The rounds took 106 minutes, against 132 in R14, two of whose rounds routed twice.

First stop: setup at SS after the hold rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold rounds at FF load one corner and cannot see what their buffers cost at SS. After them clk_core read -8.2 ps at SS, on ``usb_tx_ready`` to ``u_egress.skid_word[33]``, which now passes two hold buffers (59 ps) ahead of its port buffer. The slow-corner hold round then left -2.3 ps. No round after it judges setup, so the run was stopped before the views, and 97952b5 adds a stage of its own after the rounds: setup at SS by sizing and pin swaps, with every hold buffer kept as it is (``set_dont_touch`` and ``-skip_buffer_removal``, flow/eco_last.tcl). On the rounds' database two Vt swaps took clk_core from -8.1 to +11.3 ps.

With that stage, sign-off gave SIGNOFF PASS (28 checks), but the own clock-tree check failed::

   clock_tree: crossing clk_core/clk_half  545/1092 flops  clk_core 339.5 to 370.6, clk_half 381.7 to 426.1, skew 86.6 ps
   clock_tree: FAIL, clk_core/clk_half crossing skew 86.6 ps

Second stop: the core tree low in its window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree step's leaf swaps stop once the latest clk_half leaf has no faster twin and the earliest clk_core leaf no slower one, here at 87.1 ps. R14's core tree had landed at 364.5 ps, this one at 352 ps, while the divided trees sat at 404 and 413 ps. The step slows the core tree only when it lies below its window, so nothing closed the gap. c4b1184 runs the tree step again on the rounds' database, without leaf swaps, and slows the core tree level by level from its root while the spread falls and the core mean stays 10 ps inside its window (flow/eco_skew.tcl). Two root buffers to RVT took the core mean from 352.4 to 366.9 ps and the spread to 72.0 ps.

A later core clock costs hold on paths that end on core registers. In the functional mode no path from a divided clock to a core register had less than 30 ps of hold at FF, and none at SS in either mode had less than 40 ps, but in scan shift at FF 730 such paths had less than 25 ps. The new stage therefore runs a hold round in scan shift at FF between the tree step and the setup round. Queried on the database of the first stop::

   FUNC_FF hold clk_half->clk_core: 0 endpoints below 30 ps
   QRESULT ff constraints/vsb_shift.sdc: into core from non-core, slack bins (ps): 5 90 10 268 15 264 20 108 25 69 30 42 35 16

.. list-table:: The stage after the rounds, as committed
   :header-rows: 1

   * - Step
     - Repairs
     - Result
     - Minutes
   * - tree, core tree slowed
     - 2 root buffers to RVT
     - clk_core 366.9 ps, crossing spread 72.0 ps
     - 1
   * - hold, shift, FF
     - 165 hold buffers, 653 nets
     - hold +4.9 ps
     - 14
   * - setup, func, SS, keeping hold buffers
     - 4 Vt swaps, 40 nets
     - setup -37.3 to +10.9 / +11.1 / +106.3 ps
     - 14

The shift round's buffers again cost setup at SS (-37.3 ps at ``u_egress.skid_word[33]``, the endpoint of ``usb_tx_ready``'s path before), which the last round repairs. Routing the shift round's new nets left +4.9 ps of its 8 ps margin, less than the 6 ps that the block keeps for flat timing at the level above.

Sign-off
--------

runs/signoff.csv holds the 16 figures that ``--record`` wrote. Some lines of the last invocation::

   PASS  lvs          7 of 7 items passed, 316 s
   PASS  slack        36 of 36 items passed, 375 s
   PASS  clocks       19 of 19 items passed, 900 s
   PASS  routing      5 of 5 items passed, 968 s
   PASS  gatesim      24 of 24 items passed, 972 s
   PASS  drc          3 of 3 items passed, 1104 s
   PASS  ir           2 of 2 items passed, 1139 s
   PASS  mutants      2 of 2 items passed, 1144 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS vsb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack per mode and corner (sign-off, worst over every clock, ps; R14 in brackets):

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
     - +10.9 (+5.9)
     - +163.1 (+183.0)
     - +227.8 (+244.4)
     - +18.0 (+10.4)
     - +14.4 (+10.0)
     - +7.9 (+7.3)
   * - shift
     - +4,184.9 (+4,177.2)
     - +4,339.8 (+4,348.2)
     - +4,417.0 (+4,439.1)
     - +24.7 (+9.2)
     - +14.4 (+11.3)
     - +4.9 (+6.3)

The worst setup path at SS runs from the retry buffer's ``oldest`` pointer to a retry bank's write data. The worst hold at FF in the functional mode is a scan link, ``g_rx[0].u_rx.fifo[33]`` to a pool entry's SI pin. In scan shift it is ``lk_data[29]`` to ``u_packer.buffer_data[4][29]`` (D pin), a tile-read path into a core register, which the later core clock shortened and the last stage's shift round repaired to 8 ps on its estimates. Hold in scan shift at FF is below the 6 ps that the block means to keep for flat timing at the level above.

At the stop after the first added stage, the same sign-off read setup +11.3 ps at SS and hold +7.9 / +8.0 ps at FF (func / shift), and SIGNOFF PASS. Slowing the core tree and the shift round that followed cost scan shift 3.1 ps of hold at FF and the functional setup 0.3 ps.

The run record's reports (``make timing-table timing-paths clock-corners``) did not follow the database in the last invocation: their rules depended on their scripts alone, so make kept the tables and paths written from the database of the first stop. b375e67 adds the ECO database and sign-off's extraction to their prerequisites, and the reports below were made again in the same clone at b375e67 on c4b1184's database, after the target. Per clock (one mode and corner a session on sign-off's extraction, WNS in ps, TNS 0 everywhere)::

   func  SS setup clk_core +10.9   clk_half +11.1   clk_qtr +100.5   clk_ring +4,181.7
   func  SS hold  clk_core +26.6   clk_half +18.0   clk_qtr +25.1    clk_ring +31.7
   func  TT setup clk_core +163.1  clk_half +218.7  clk_qtr +184.3   clk_ring +4,347.7
   func  TT hold  clk_core +15.8   clk_half +14.4   clk_qtr +14.7    clk_ring +17.6
   func  FF setup clk_core +238.4  clk_half +280.2  clk_qtr +227.8   clk_ring +4,440.8
   func  FF hold  clk_core +8.1    clk_half +7.9    clk_qtr +8.0     clk_ring +9.4
   shift SS setup clk_scan +4,184.9, hold +24.7; TT setup +4,339.8, hold +14.4; FF setup +4,417.0, hold +4.9

Worst paths
~~~~~~~~~~~

The five worst setup paths of each PLL clock at SS and hold paths at FF in the functional mode (``make timing-paths``):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Startpoint to endpoint
     - Stages
   * - setup clk_core
     - +10.9 to +12.0
     - ``u_retry.oldest[1]`` to the write data of retry bank 0 (``wdata[6]``, ``[4]``, ``[36]``, ``[40]``, ``[8]``)
     - 21 and 22
   * - setup clk_half
     - +11.1 to +13.0
     - ``g_rx[0].u_rx.pool_rst`` (a clk_core register, the half domain's reset) to ``u_pool.next_seg[114]``, ``[121]``, ``[128]``, ``[107]``, ``[58]``
     - 23
   * - setup clk_qtr
     - +100.5 to +124.5
     - ``scan_in[1]`` and ``scan_in[3]`` to receiver flops, and the quarter domain's reset to ``ent_valid`` and the line counters
     - 7 to 15
   * - hold clk_core, FF
     - +8.1 to +8.5
     - packer timestamp and buffer registers to their neighbours, a retry CRC to the egress skid
     - 1
   * - hold clk_half, FF
     - +7.9 to +8.1
     - receiver queue entries to pool entries, one pool entry to another
     - 1 to 3
   * - hold clk_qtr, FF
     - +8.0 to +8.2
     - receiver staging and queue entries to their neighbours
     - 1

clk_half's worst setup path is the pool's next-segment logic, as in R14 (+21.1 ps there), now from the half domain's reset register, which is clocked by clk_core. The core tree's later arrival took it from +26.8 to +11.1 ps.

Crossings
~~~~~~~~~

Every endpoint of a path between two PLL clocks, grouped as in R14, with the worst setup slack at SS and hold slack at FF in the functional mode (ps):

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Endpoints
     - Setup SS
     - Hold FF
   * - receiver to pool write (entries, room marks)
     - clk_qtr to clk_half
     - 1,176
     - +810.1
     - +24.1
   * - pool ready back to the receivers
     - clk_half to clk_qtr
     - 32
     - +1,148.3
     - +54.0
   * - tile read to packer (``lk_*``)
     - clk_half to clk_core
     - 540
     - +210.6
     - +31.6
   * - credits and segment returns to the pool (``rt_*``)
     - clk_core to clk_half
     - 7 (10 at FF)
     - +611.9
     - +22.3
   * - phase flag to the pool
     - clk_core to clk_half
     - 1
     - +631.3
     - +37.9
   * - half domain's reset to pool, crossbar, tiler, ring copy, receivers' ready flags and other registers
     - clk_core to clk_half
     - 1,010 (1,007 at FF)
     - +11.1
     - +24.1
   * - quarter domain's reset to the receivers and the ring copy
     - clk_core to clk_qtr
     - 398
     - +109.1
     - +25.2
   * - scan inputs of the next flop in a chain, all six directions, and ``scan_in`` to the first flop
     - every pair
     - 1,144
     - +100.5
     - +7.9

The clock-tree check puts the crossing registers' spread at 72.0 ps between ``clk_core`` and ``clk_half``, 52.6 ps between ``clk_core`` and ``clk_qtr`` and 28.6 ps between ``clk_half`` and ``clk_qtr``.

Layout, power and size
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - R14 (release 1.3)
     - R16 (release 1.4)
   * - cells synthesized / placed
     - 59,785 / 65,225
     - 64,249 / 69,206
   * - registers
     - 9,636
     - 10,525
   * - cell area, utilization
     - 9,347.5 um2, 61.9%
     - 10,047.6 um2, 64.2%
   * - wire length
     - 511,592 um
     - 527,948 um
   * - DRC, router, LVS
     - 0, 0, clean
     - 0, 0, clean (0 opens of 70,277 nets, 0 shorts)
   * - IR drop VDD / VSS
     - 1.92% / 2.68%
     - 1.93% / 2.69% (13.5 mV / 18.8 mV)
   * - power at TT
     - 68.8 mW
     - 69.7 mW (reference lines only), 55.7 mW in the macros
   * - clock slew, worst
     - 38.0 ps
     - 32.7 ps
   * - port registers' distance from their clock's mean, worst at SS
     - 42.5 ps (clk_scan)
     - 41.5 ps (clk_scan), limit 500; clk_core 12.9 ps, limit 47.1
   * - SLVT
     - 4.5%
     - 4.7% (3,264 of 69,206 cells)
   * - coverage, lines and branches
     - 99.5% / 99.2%
     - 99.5% / 99.2%
   * - mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20 (15 proved equivalent, 6 set aside; survivors 30, 96, 109)
   * - absorption (sign-off bench, lower bound), sustained, replay
     - 2,140.8 ns (old end point), 17.58 Gbps, 3 cycles
     - 4,290.5 / 4,098.5 ns, 17.58 Gbps, 3 cycles

The bench figures come from the bench of c4b1184, which is also that of 62de1de for these runs. The true absorption figure needs the probes: ``make bench-probes`` on that bench reads 4,388.3 ns and 4,135.2 ns (runs/absorption_sweep.rst).

Own checks
~~~~~~~~~~

::

   xprop_reset: PASS, every control output known after reset, 512 core and 32 ring samples
   scan_shift: PASS, eco.odb: chains 0 to 7 of 1316, 1315, 1315, 1316, 1316, 1315, 1316, 1316 flops give their
               pattern back after their length, 10525 of 10525 scan flops, 2652 cycles on cones of 8718 and 8508 cells, 164 s
   vt_share: PASS, SLVT 4.7% of 69206 cells, limit 32%; SLVT 3264 (4.7%), LVT 15448 (22.3%), RVT 50494 (73.0%)
   clock_tree: clk_core insertion  367.3 ps, target 350 +- 30
   clock_tree: clk_half insertion  404.1 ps, target 420 +- 30
   clock_tree: clk_qtr  insertion  413.0 ps, target 420 +- 30
   clock_tree: crossing clk_core/clk_half  545/1092 flops  clk_core 354.1 to 385.2, clk_half 381.7 to 426.1, skew 72.0 ps
   clock_tree: crossing clk_core/clk_qtr  2/398 flops  clk_core 370.7 to 371.5, clk_qtr 405.0 to 423.3, skew 52.6 ps
   clock_tree: crossing clk_half/clk_qtr  1180/2168 flops  clk_half 418.4 to 429.5, clk_qtr 400.9 to 424.8, skew 28.6 ps
   clock_tree: PASS, skew within 80 ps in every domain and at every crossing, insertion within 30 ps of target
   views: func SS   usb_tx_ready     setup flat    +12.5 view    +13.6 ( +1.1)  hold flat    +77.8 view    +78.0 ( +0.2)
   views: shift FF  ring inputs      setup flat  +4460.4 view  +4460.7 ( +0.3)  hold flat    +10.6 view    +10.7 ( +0.1)
   views: PASS, 70 slacks in 4 runs within 3 ps of the flat block, abstract as the ports and the floorplan's edges

The views check compared 70 slacks in the four runs, at most 1.2 ps apart. ``usb_tx_ready``'s setup at SS reads +12.5 ps (R14: +22.5), after the last setup round repaired clk_core's worst endpoint, ``u_egress.skid_word[33]``, from -37.3 ps.

Domain skew is 31.6 ps on clk_core, 47.7 ps on clk_half and 23.9 ps on clk_qtr. ``make clock-corners`` gives the mean insertion of clk_core, clk_half and clk_qtr as 274.7, 293.0 and 302.5 ps at TT and 221.5, 230.6 and 239.0 ps at FF.

The pictures are runs/final.png (``make eco-image``, run in the same clone after the target), runs/units.png and runs/clock_tree.png (``make unit-images``, part of the target).

Not run
~~~~~~~

- A clean run of c4b1184 from an empty build folder, without a restart.
- The own checks' bad inputs (``make own-checks-bad``), ``make eco-route-bad`` and the Murphi models were not run on R16. The flow's checks and the floorplan check's bad input ran in CI.
- ``signoff run --release`` was not run.
- The views were not used at a level above.
- No ECO was needed after sign-off.

