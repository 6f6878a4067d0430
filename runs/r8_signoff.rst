R8: the ECO stage with the tree step
====================================

``make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran again in R7's clone, updated to commit fa94c03 (the tree step, flow/eco_tree.tcl) and to 6a0470e before sign-off started, which changed only the bench and the documents. The content stamps kept synthesis to the final database, so the ECO stage, the views, sign-off and the own checks were redone. The ECO stage and the views took 50 minutes, sign-off 20 and the own checks 5.

The tree step swapped the two pad buffers at the root of ``clk_qtr`` for their RVT twins::

   [INFO FLW-0150] clk_core: mean arrival 370.4 ps, then 370.4 ps, against 350 +- 30
   [INFO FLW-0150] clk_half: mean arrival 411.6 ps, then 411.6 ps, against 420 +- 30
   [INFO FLW-0150] clk_qtr: mean arrival 389.4 ps, then 405.4 ps, against 420 +- 30
   [INFO FLW-0152] 2 clock buffers swapped for their RVT twins

The repair rounds then added 11 cells at SS (7 slew nets, 7 hold endpoints, no setup miss), 75 hold buffers at FF in the functional mode and 343 in shift. Every hold miss before the rounds was under 25 ps.

Sign-off gave SIGNOFF OPEN with 27 checks passing and the absorption goal open, and wrote runs/signoff.csv::

   PASS  slack        36 of 36 items passed
   PASS  clocks       19 of 19 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   OPEN  goals        2 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN vsb (not signed off): 27 passed; open: goals

Every own check passed, the clock tree among them::

   clock_tree: clk_core insertion  370.7 ps, target 350 +- 30
   clock_tree: clk_half insertion  411.6 ps, target 420 +- 30
   clock_tree: clk_qtr  insertion  405.4 ps, target 420 +- 30
   clock_tree: crossing clk_core/clk_half  545/993 flops ... skew 74.8 ps
   clock_tree: crossing clk_core/clk_qtr  2/410 flops ... skew 39.4 ps
   clock_tree: crossing clk_half/clk_qtr  1116/2144 flops ... skew 40.9 ps
   clock_tree: PASS, skew within 80 ps in every domain and at every crossing, insertion within 30 ps of target
   scan_shift: PASS, eco.odb: chains 0 to 7 of 1194 ... flops give their pattern back after their length
   xprop_reset: PASS, every control output known after reset, 512 core and 32 ring samples
   vt_share: PASS, SLVT 4.5% of 63793 cells, limit 32%

Slack per clock, mode and corner (``make timing-table``: the ECO database with sign-off's parasitics, one mode and corner a session). Sign-off's own worst per mode and corner agrees within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Clock
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - func SS
     - clk_core
     - +8.2
     - 0
     - +24.8
   * - func SS
     - clk_half
     - +21.4
     - 0
     - +11.5
   * - func SS
     - clk_qtr
     - +38.7
     - 0
     - +15.6
   * - func SS
     - clk_ring
     - +4,203.9
     - 0
     - +36.0
   * - func TT
     - clk_core
     - +207.0
     - 0
     - +12.7
   * - func TT
     - clk_half
     - +232.2
     - 0
     - +7.6
   * - func TT
     - clk_qtr
     - +174.1
     - 0
     - +11.4
   * - func TT
     - clk_ring
     - +4,364.8
     - 0
     - +21.2
   * - func FF
     - clk_core
     - +283.6
     - 0
     - +5.2
   * - func FF
     - clk_half
     - +256.6
     - 0
     - +5.0
   * - func FF
     - clk_qtr
     - +219.7
     - 0
     - +5.1
   * - func FF
     - clk_ring
     - +4,451.2
     - 0
     - +12.2
   * - shift SS
     - clk_scan
     - +4,223.6
     - 0
     - +10.0
   * - shift TT
     - clk_scan
     - +4,378.0
     - 0
     - +6.9
   * - shift FF
     - clk_scan
     - +4,461.9
     - 0
     - +3.2

Against R7, before and after the tree step:

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R8
   * - clk_qtr mean arrival at SS
     - 389.4 ps
     - 405.4 ps
   * - setup WNS at SS (func)
     - +8.0 ps
     - +8.2 ps
   * - clk_qtr setup WNS at SS
     - +24.1 ps (final database)
     - +38.7 ps
   * - hold WNS, worst mode and corner
     - +2.6 ps (shift SS)
     - +3.2 ps (shift FF)
   * - placed cells
     - 63,896
     - 63,793
   * - cell area
     - 9,226.8 um2
     - 9,219.3 um2
   * - power at TT
     - 68.1 mW
     - 68.1 mW
   * - IR drop, VSS
     - 2.66%
     - 2.66%

Other figures: 59,380 cells synthesized, 61.5% of the core filled, 508 mm of wire, 1.92% static drop on VDD, clock slew 35.0 ps at TT, port registers within 34 ps of their clock's mean, 0 DRC violations, LVS clean. The hand-off views of R8 were written by ``make views`` and read back by OpenROAD: the abstract is 213.84 x 153.36 um with 226 signal and 2 supply pins, and the SS, TT and FF Liberty views each have the same 226 bits. No timing run at a level above has used them.
