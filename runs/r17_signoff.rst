R17: release run of the 224-word quota and the waiting frame end
=================================================================

``make eco views THREADS=10 ROUTE_THREADS=10`` ran from a clean clone of commit c73a7a1 into an empty build folder, and ``make signoff THREADS=10 ROUTE_THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` followed in the same clone. While the ECO rounds ran, the clone was fast-forwarded twice: to f375f47, which changes flow/eco_skew.tcl (below), before the stage after the rounds began, and to b345a13 before ``make signoff``. Neither changes an input of a stage that had already run, so make ran each stage once. The stages up to the ECO rounds ran on c73a7a1, whose inputs to them equal b345a13's, the last ECO stage on f375f47, and the views, sign-off, the own checks and the reports on b345a13. The machine also ran model sweeps, bench builds and CI runs during the first 3.5 hours.

The verdict::

   SIGNOFF FAIL vsb (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

What changed since R16
----------------------

- The RTL of 84455f3: a tile of several lines takes at most 224 words, and a frame end that finds its receiver's queue full waits there (Braeburn-VSB design review, rows V1 and V2). The receivers gain 17 flops each, and the flops number 10,593.
- The layout check measures starting utilization on the scan swap database: 60.5%, a listed miss (row V3).
- flow/eco_skew.tcl may raise the core tree to 5 ps below its window's top, not 10 (f375f47).
- ``make signoff`` runs the own checks beside sign-off (fd14e87).
- The bench that sign-off runs holds the goal and the hold at phases with write points inside segments (row V4), and its build takes minutes rather than most of an hour, since each test runs in a process of its own (8e05633).

To the final database
---------------------

The final database was written 88 minutes after the start: 42 of them in detailed routing, which ended at 0 violations, and 21 in the clock tree. Global route read +0.9 / +4.3 / +10.5 ps of setup on clk_core / clk_half / clk_qtr, and the final database's own estimate -1.7 ps on clk_core (1 endpoint), which the ECO stage repairs.

ECO rounds
----------

Every round routed in one session and ended at 0 violations.

.. list-table::
   :header-rows: 1

   * - Round
     - Repairs
     - Result on the round's own extraction
     - Minutes
   * - tree
     - 2 clock buffers to RVT, 2 leaf swaps: crossing spread 103.9 to 97.6 ps
     - clk_core 347.3 ps, clk_half 405.3 ps, clk_qtr 402.3 ps
     - 2
   * - setup, func, SS
     - 2 cells resized (1 Vt swap), 5 pin swaps, 89 nets routed again
     - setup -1.7 to -5.7 / +12.9 / +10.5 ps, against +10.0 ps on the repair's own estimate
     - 22
   * - slew and hold, func, SS
     - 22 slew buffers, 1 cell resized, 72 hold buffers, 776 nets
     - setup -5.6 / +13.1 / +9.5 ps
     - 24
   * - hold, func, FF
     - 355 hold buffers, 1,381 nets
     - hold +7.4 / +6.4 / +7.8 ps
     - 28
   * - hold, shift, FF
     - 579 hold buffers, 1,952 nets
     - hold -17.0 to +5.3 ps
     - 26
   * - hold, func, SS
     - none, 42 nets
     - setup -14.5 / +13.2 / +10.1 ps; hold at SS +11.9 ps on clk_half
     - 27
   * - hold, shift, SS
     - none, 39 nets
     - hold +16.1 ps
     - 22
   * - hold, shift, FF, last
     - 23 hold buffers, 128 nets
     - hold +7.7 ps
     - 25

The rounds took 176 minutes, against 106 in R16, on a machine that also ran model sweeps, bench builds and CI. Two rounds found nothing to repair and still spent 49 minutes routing again the nets that are cut on a gcell line over their own pin (39 and 42), since each round routes those before it writes its database. The first round's setup repair read +10.0 ps on its own estimate and -5.7 ps after routing and extraction, and the hold rounds at FF then cost clk_core another 9 ps at SS, as in R16.

The stage after the rounds
--------------------------

The tree step on the rounds' database found the clk_core/clk_half crossing at 97.3 ps, with the core tree at 348.4 ps. Slowing the core tree from its root while it stays 10 ps below its window's top stopped at 363.1 ps and 82.5 ps, and the stage would have ended on FLW-0157. This was seen in a trial of flow/eco_skew.tcl on the shift-FF round's database, outside the run, while the rounds went on. The next level takes the core mean to 370.5 ps and the crossing to 75.1 ps, so f375f47 lets the stage raise the core tree to 5 ps below 380 ps, and the clone took that commit before the stage began.

.. list-table::
   :header-rows: 1

   * - Step
     - Repairs
     - Result
     - Minutes
   * - tree, core tree slowed
     - 3 buffers to slower twins
     - clk_core 348.4 to 370.5 ps, crossing spread 97.3 to 75.1 ps
     - 2
   * - hold, shift, FF
     - 330 hold buffers, 1,277 nets
     - hold +0.5 to +3.8 ps
     - 22
   * - setup, func, SS, keeping hold buffers
     - 5 cells resized (3 Vt swaps), 3 pin swaps, 63 nets
     - setup -5.4 to +1.5 / +13.1 / -13.1 to +19.8 ps
     - 19

The later core clock cost scan shift hold on paths into core registers, and the shift round's 330 buffers took clk_qtr's setup at SS to -13.1 ps, at ``g_rx[1].u_rx.line_tag[0]``, the receiver's line tag, which steps at each line start. The last round repaired it to +19.8 ps and clk_core to +1.5 ps. Routing the shift round's nets left hold in scan shift at FF at +3.8 ps of its 8 ps margin.

Sign-off
--------

Every check but one passed. The routing check failed on one marker::

   FAIL  routing      4 of 5 items passed, 1802 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _025455_ and net21876 at 128.295 71.844 um

Sign-off checks the routed block in tiles of three sizes and judges a marker that every tiling finds. This M3 corner spacing lies in the block's middle, between two signal nets, and the ECO stage's own detailed routing had ended at 0 violations, so that router's check does not see it. It is listed in ``signoff/pending``. A trial after the run, outside the flow, destroyed ``net21876``'s wire on the ECO database and ran the detailed router again. It ended at 0 violations, and ``drt::check_drc`` over the 8 um around the marker still reported it::

   violation type: Corner Spacing
           srcs: net:_025455_ net:net21876
           bbox = (128.2860, 71.8370) - (128.3040, 71.8510) on Layer M3

The router draws the same shape and its own check does not see the case, so routing again does not close it. The repair must change the geometry at that corner (move one of the cells, or keep one net off it), followed by views and sign-off, and it is open.

Some lines of the run::

   PASS  equiv        6 of 6 items passed, 242 s
   PASS  lvs          7 of 7 items passed, 327 s
   PASS  slack        36 of 36 items passed, 533 s
   PASS  bench        16 of 16 items passed, 797 s
   PASS  coverage     3 of 3 items passed, 1094 s
   PASS  ir           2 of 2 items passed, 1503 s
   PASS  gatesim      24 of 24 items passed, 1522 s
   PASS  drc          3 of 3 items passed, 1534 s
   PASS  mutants      2 of 2 items passed, 1673 s
   PASS  goals        5 of 5 items passed, 0 s

Slack per mode and corner (sign-off, worst over every clock, ps; R16 in brackets):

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
     - +1.5 (+10.9)
     - +168.5 (+163.1)
     - +216.1 (+227.8)
     - +13.9 (+18.0)
     - +10.6 (+14.4)
     - +6.4 (+7.9)
   * - shift
     - +4,189.9 (+4,184.9)
     - +4,359.4 (+4,339.8)
     - +4,450.7 (+4,417.0)
     - +20.9 (+24.7)
     - +14.1 (+14.4)
     - +5.8 (+4.9)

Per clock, from ``make timing-table`` on the ECO database with sign-off's extraction (WNS in ps, TNS 0 everywhere)::

   func  SS setup clk_core +1.5    clk_half +13.1   clk_qtr +19.8    clk_ring +4,155.7
   func  SS hold  clk_core +24.3   clk_half +13.9   clk_qtr +26.5    clk_ring +31.6
   func  TT setup clk_core +200.0  clk_half +207.0  clk_qtr +168.5   clk_ring +4,336.1
   func  TT hold  clk_core +14.1   clk_half +10.6   clk_qtr +15.6    clk_ring +16.7
   func  FF setup clk_core +284.7  clk_half +247.9  clk_qtr +216.1   clk_ring +4,434.3
   func  FF hold  clk_core +7.9    clk_half +6.4    clk_qtr +8.0     clk_ring +9.1
   shift SS setup clk_scan +4,189.9, hold +20.9; TT setup +4,359.4, hold +14.1; FF setup +4,450.7, hold +5.8

Setup at SS keeps 1.5 ps, on clk_core, the last round's estimate to the tenth. Hold in scan shift at FF reads +5.8 ps, 2 ps above the stage's own estimate and still below the 6 ps that the block means to keep for flat timing at the level above.

.. list-table::
   :header-rows: 1

   * - Figure
     - R17
     - R16
   * - cells synthesized, placed
     - 65,239, 70,999
     - 64,249, 69,206
   * - cell area, utilization routed
     - 10,188.9 um2, 64.6%
     - 10,047.6 um2, 64.2%
   * - flops
     - 10,593
     - 10,525
   * - wire length
     - 535,726 um
     - 527,948 um
   * - power at TT on the reference lines
     - 69.9 mW
     - 69.7 mW
   * - static IR drop, VDD and VSS
     - 1.95%, 2.70%
     - 1.93%, 2.69%
   * - DRC, LVS
     - 0 violations, clean
     - 0 violations, clean
   * - coverage, lines and branches
     - 99.46%, 99.19%
     - 99.46%, 99.18%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 18 of 20
   * - bench figures
     - 17.58 Gbps, 4,290.5 ns (4,100.4 ns at 505 bytes), 3 cycles
     - 17.58 Gbps, 4,290.5 ns (4,098.5 ns), 3 cycles

The mutant draw on the current RTL leaves one survivor, 96 (``!report`` stuck at 1 in the pool's write queue), which ``make mutant-proofs`` proves equivalent at the pool's ports. The room-mark mutation, 31 in this draw, is caught by the first room-loss round, which b345a13 runs without probes.

Own checks
----------

Every own check passed, run beside sign-off::

   xprop_reset: PASS, every control output known after reset, 512 core and 32 ring samples
   scan_shift: PASS, eco.odb: chains 0 to 7 of 1324, 1324, 1324, 1324, 1325, 1324, 1324, 1324 flops give their pattern back after their length, 10593 of 10593 scan flops
   vt_share: PASS, SLVT 4.8% of 70999 cells, limit 32%
   clock_tree: clk_core insertion  371.0 ps, target 350 +- 30
   clock_tree: clk_half insertion  405.9 ps, target 420 +- 30
   clock_tree: clk_qtr  insertion  402.8 ps, target 420 +- 30
   clock_tree: crossing clk_core/clk_half  545/1092 flops  clk_core 359.3 to 381.0, clk_half 380.7 to 434.3, skew 75.0 ps
   clock_tree: crossing clk_core/clk_qtr  2/402 flops  clk_core 379.0 to 380.3, clk_qtr 395.8 to 410.6, skew 31.6 ps
   clock_tree: crossing clk_half/clk_qtr  1180/2168 flops  clk_half 417.2 to 439.7, clk_qtr 394.8 to 411.9, skew 45.0 ps
   clock_tree: PASS, skew within 80 ps in every domain and at every crossing, insertion within 30 ps of target
   views: PASS, 70 slacks in 4 runs within 3 ps of the flat block, abstract as the ports and the floorplan's edges

Domain skew is 26.9 ps on clk_core, 59.1 ps on clk_half and 17.1 ps on clk_qtr. The views differ from the flat block by at most 1.1 ps. The layout check on the scan swap database reads starting utilization 60.5%, a miss listed in ``signoff/pending`` (``make flow-check``, run in CI on the same RTL).

Not run
-------

- ``signoff run --release`` was not run on R17. ``make own-checks-bad`` ran in the same clone after the run, and every own check rejected its bad input::

   clock_tree: FAIL, clk_core insertion 371.0 ps against 100
   views: FAIL, 3 faults (tolerance 3 ps): abstract pin usb_tx_valid differs from the port; ...
   own bad-input checks: every check rejected its bad input
- The routing marker above was not repaired, so R17 is not signed off. Run R18 repaired it in the same build folder (r18_signoff.rst).
