R14: release run with ECO routing in sessions of its own
========================================================

``make signoff THREADS=10 ROUTE_THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran from a clean clone of commit b75094e into an empty build folder, in one run without a restart. It took 4 hours 4 minutes: 53 minutes to the final database, 132 for the ECO stage, 14 for the views, 18 for sign-off, 11 for the own checks and 14 for the reports. At other times during the run the machine also ran solver runs at up to 3 processes, a bench build at 4 jobs and CI at 4 jobs. The target ended with status 0. The commits after b75094e add the mutant miters and the ring run's write timing case (outside the layout's inputs), and change documents, run records, runs/signoff.csv and the pictures.

The verdict::

   SIGNOFF OPEN vsb (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one open item is the absorption goal, listed in signoff/pending (2,140.8 ns against 4,000 ns). Every other check of sign-off passed, slack among them (36 of 36 items), and every own check passed.

Changes since R13
-----------------

One commit reaches this run, b75094e, and it changes only the ECO stage:

- Each round writes its database after the incremental global route and routes it in an OpenROAD session of its own. A session that meets a pin without an access point (DRT-1231) removes that net's wires, and a session that ends with violations keeps its wires. Either way it saves the database and leaves the route to a new session, three sessions at most, after which the round fails. In R13 a second route in the session that had met DRT-1231 stayed at 103 violations, and the round passed them on.
- A last round repairs hold at FF in scan shift on the finished wiring. In R13 that round's estimate read 8.0 ps, and routing its new nets left 5.8 ps.

Synthesis, placement, the clock tree, routing and the final database gave R13's figures (their timing reports match R13's byte for byte). The ECO rounds moved apart from R13's by a few tenths of a ps from the setup round on, since routing in a new session is not the same as routing in the session of the repair.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Round
     - Repairs
     - Result on the round's own extraction
     - Minutes
   * - setup, func, SS
     - as R13: one cell's pins swapped, 4 nets routed again
     - setup +5.9 / +20.3 / +114.0 ps
     - 15
   * - slew and hold, func, SS
     - 23 slew buffers, 103 hold buffers, 1,093 nets routed again
     - setup +5.3 / +21.6 / +113.1 ps
     - 15
   * - hold, func, FF
     - 390 hold buffers, 1,433 nets routed again; DRT-1231 in the first routing session, clean in the second
     - hold +7.5 / +6.8 / +8.0 ps; 0 routing violations
     - 28
   * - hold, shift, FF
     - 412 hold buffers, 1,325 nets routed again
     - hold +5.8 ps
     - 16
   * - hold, func, SS
     - 1 hold buffer on ``scan_in[0]``'s path, 3 nets routed again
     - hold at SS from -8.5 to +10.3 ps on clk_half; setup +5.6 / +21.1 / +113.9 ps
     - 15
   * - hold, shift, SS
     - none: hold was +9.2 ps
     - setup +4,146.5 ps, hold +9.2 ps
     - 11
   * - hold, shift, FF, last (new)
     - 7 hold buffers on 8 endpoints under 8 ps, 32 nets routed again; DRT-1231 in the first routing session, clean in the second
     - hold from +5.8 to +6.3 ps
     - 26

The functional FF round met R13's pin again, in its first session::

   [WARNING FLW-0135] u_pool.g_stream\[0\].entry\[3\]\[63\]$_DFFE_PP_/SI had no access point, net _004119_ to be routed again
   [WARNING FLW-0143] session 1 ends with 0 violations and 1 pins without access
   [INFO FLW-0140] round func_ff, routing session 2 from build/flow/eco_hold_retry.odb

The second session went from 171 violations after its first pass to 0 after its fifth. The last round met the same kind of block on the scan enable pin of ``u_pool.g_stream[0].entry[2][50]``, a flop of the same queue, and its second session also routed clean. Every round's router ended at 0 violations. The two sessions cost the last round 26 minutes for 7 buffers, since each routes the whole block.

The last round's estimate read 8.0 ps, and routing its 32 nets left 6.3 ps. The 1.7 ps that routing takes from the estimate is about what R13's first shift round lost (2.2 ps), on far fewer nets, so it comes from the wires of the nets next to the buffers rather than from their number.

``make eco-route-bad`` runs the routing session on the last round's database before detailed routing, with the router cut to its first pass. Run in R14's clone after the target (14 minutes at 8 threads), the session ended with 14 violations, exited with code 3 and wrote no round database, as it must::

   [WARNING FLW-0143] session 1 ends with 14 violations and 0 pins without access
   eco-route-bad: the route check refused a route cut short

Before the commit, the functional FF round was replayed with b75094e's scripts on R13's eco_slew database. It met DRT-1231 in its first session and routed clean in its second, with R13's hold figures (+7.5 / +6.8 / +8.0 ps), and the same cut-short route on its database ended with 250 violations and exit code 3.

Sign-off
--------

runs/signoff.csv holds the 16 figures that ``--record`` wrote. Every check but the goals passed (some of its lines)::

   PASS  lvs          7 of 7 items passed, 288 s
   PASS  slack        36 of 36 items passed, 369 s
   PASS  routing      5 of 5 items passed, 843 s
   PASS  gatesim      24 of 24 items passed, 848 s
   PASS  clocks       19 of 19 items passed, 949 s
   PASS  drc          3 of 3 items passed, 982 s
   PASS  ir           2 of 2 items passed, 1058 s
   PASS  mutants      2 of 2 items passed, 1067 s
   OPEN  goals        4 of 5 items passed, 0 s
   SIGNOFF OPEN vsb (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack per mode and corner (sign-off, worst over every clock, ps; R13 in brackets):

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
     - +5.9 (+5.5)
     - +183.0 (+183.0)
     - +244.4 (+244.1)
     - +10.4 (+10.3)
     - +10.0 (+10.0)
     - +7.3 (+7.4)
   * - shift
     - +4,177.2 (+4,177.9)
     - +4,348.2 (+4,348.7)
     - +4,439.1 (+4,439.1)
     - +9.2 (+9.2)
     - +11.3 (+11.3)
     - +6.3 (+5.8)

Hold is now at least 6 ps in every mode and corner, the margin the block keeps for flat timing at the level above. Per clock (``make timing-table``, one mode and corner a session on sign-off's extraction, WNS in ps, TNS 0 everywhere)::

   func  SS setup clk_core +5.9   clk_half +21.1   clk_qtr +113.9   clk_ring +4,218.2
   func  SS hold  clk_core +26.9  clk_half +10.4   clk_qtr +12.2    clk_ring +34.0
   func  TT setup clk_core +183.0 clk_half +222.1  clk_qtr +215.9   clk_ring +4,374.8
   func  TT hold  clk_core +14.6  clk_half +10.7   clk_qtr +10.0    clk_ring +19.6
   func  FF setup clk_core +269.0 clk_half +263.2  clk_qtr +244.4   clk_ring +4,460.4
   func  FF hold  clk_core +7.3   clk_half +8.1    clk_qtr +8.1     clk_ring +11.4
   shift SS setup clk_scan +4,177.2, hold +9.2; TT setup +4,348.2, hold +11.3; FF setup +4,439.1, hold +6.3

Worst paths
~~~~~~~~~~~

The five worst setup paths of each PLL clock at SS and hold paths at FF in the functional mode (``make timing-paths``) are R13's paths, with slacks within 0.4 ps of R13's:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Startpoint to endpoint
     - Data path
   * - setup clk_core
     - +5.9, +8.0
     - ``u_retry.current_new`` and ``g_rx[0].u_rx.pool_rst`` to ``u_packer.read_ptr[0]`` and ``[3]``
     - 20 and 21 stages, cells 718.3 and 703.6 ps, wires 133.7 and 161.9 ps
   * - setup clk_core
     - +14.9 to +16.9
     - ``half_phase`` (divider) to ``u_packer.buffer_data[3][46]``, ``[3][44]``, ``[3][47]``
     - 31 stages, cells 1,100.9 to 1,102.5, wires 83.2 to 84.7
   * - setup clk_half
     - +21.1 to +36.8
     - ``_108962_`` (a pool register) to ``u_pool.next_seg[483]`` to ``[488]``
     - 30 stages, cells 1,621.0 to 1,636.5, wires 109.6 to 112.7
   * - setup clk_qtr
     - +113.9 to +139.9
     - ``g_rx[0].u_rx.pool_rst`` to the receivers' ``ent_valid`` and queue pointers
     - 15 to 16 stages, cells 583.6 to 615.1, wires 60.3 to 75.1
   * - hold clk_core, FF
     - +7.3 to +8.2
     - the ring's ``qtr_held[93]`` to the reset history, packer buffer to buffer, the retry's CRC to its replay pointer
     - one or two stages of 31 to 46 ps
   * - hold clk_half, FF
     - +8.1 to +8.4
     - tile queue and open-tile registers to the tile queue and the pool link, a room mask to a pool entry
     - one stage of 34 to 42 ps
   * - hold clk_qtr, FF
     - +8.1
     - receiver staging and queue entries to their neighbours
     - one stage of 31 to 34 ps

Crossings
~~~~~~~~~

Every endpoint of a path between two PLL clocks, grouped as in R13, with the worst setup slack at SS and hold slack at FF in the functional mode (ps):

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
     - +15.7
   * - pool ready back to the receivers
     - clk_half to clk_qtr
     - 32
     - +1,200.2
     - +40.2
   * - tile read to packer (``lk_*``)
     - clk_half to clk_core
     - 540
     - +222.3
     - +31.0
   * - credits and segment returns to the pool (``rt_*``)
     - clk_core to clk_half
     - 7 (10 at FF)
     - +681.8
     - +10.5
   * - phase flag to the pool
     - clk_core to clk_half
     - 1
     - +686.2
     - +25.7
   * - half domain's reset to pool, crossbar, tiler, ring copy and ready flags
     - clk_core to clk_half
     - 975
     - +157.7
     - +35.2
   * - quarter domain's reset to the receivers and the ring copy
     - clk_core to clk_qtr
     - 398
     - +113.9
     - +16.0
   * - scan inputs of the next flop in a chain, all six directions, and ``scan_in`` to the first flop
     - every pair
     - 1,251
     - +151.4
     - +7.3

The clock-tree check puts the crossing registers' spread at 67.4 ps between ``clk_core`` and ``clk_half``, 56.8 ps between ``clk_core`` and ``clk_qtr`` and 46.7 ps between ``clk_half`` and ``clk_qtr``.

Layout, power and size
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
     - R14
   * - cells synthesized / placed
     - 59,785 / 65,218
     - 59,785 / 65,225
   * - cell area, utilization
     - 9,347.0 um2, 61.9%
     - 9,347.5 um2, 61.9%
   * - wire length
     - 511,570 um
     - 511,592 um
   * - DRC, router, LVS
     - 0, 0, clean
     - 0, 0, clean (0 opens of 66,294 nets, 0 shorts)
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
     - 42.5 ps (clk_scan)
     - 42.5 ps (clk_scan), limit 500
   * - SLVT
     - 4.5%
     - 4.5% (2,957 of 65,225 cells)

Own checks
~~~~~~~~~~

::

   xprop_reset: PASS, every control output known after reset, 512 core and 32 ring samples
   scan_shift: PASS, eco.odb: chains 0 to 7 of 1204, 1204, 1204, 1205, 1205, 1205, 1205, 1204 flops give their
               pattern back after their length, 9636 of 9636 scan flops
   vt_share: PASS, SLVT 4.5% of 65225 cells, limit 32%
   clock_tree: clk_core insertion  364.5 ps, target 350 +- 30
   clock_tree: clk_half insertion  402.0 ps, target 420 +- 30
   clock_tree: clk_qtr  insertion  408.4 ps, target 420 +- 30
   clock_tree: crossing clk_core/clk_half  545/1057 flops  clk_core 354.0 to 374.4, clk_half 381.6 to 421.4, skew 67.4 ps
   clock_tree: PASS, skew within 80 ps in every domain and at every crossing, insertion within 30 ps of target
   views: func SS   usb_tx_ready     setup flat    +22.5 view    +23.6 ( +1.1)  hold flat    +61.8 view    +62.0 ( +0.2)
   views: shift FF  reset inputs     setup flat  +4589.6 view  +4590.1 ( +0.5)  hold flat     +8.2 view     +8.3 ( +0.1)
   views: PASS, 70 slacks in 4 runs within 3 ps of the flat block, abstract as the ports and the floorplan's edges
   own checks: all passed

The views check compared 70 slacks in the four runs. The largest difference between a view and the flat block was 1.2 ps. ``usb_tx_ready``'s setup at SS reads +22.5 ps (R13: +23.4).

The pictures are runs/final.png (``make eco-image``, run in the same clone after the target), runs/units.png and runs/clock_tree.png (``make unit-images``). ``make clock-corners`` gives the mean insertion of clk_core, clk_half and clk_qtr as 274.5, 289.3 and 295.1 ps at TT and 222.5, 226.8 and 230.7 ps at FF, as in R13.

Not run
~~~~~~~

- The own checks' bad inputs (``make own-checks-bad``) and the Murphi models were not run on R14. The layout-independent ones are unchanged since R13, where they ran. The views check's bad input ran on R13's views.
- The views were not used at a level above.
- No ECO was needed after sign-off.
