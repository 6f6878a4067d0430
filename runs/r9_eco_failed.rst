R9: first layout after the RTL change, stopped in the ECO stage
===============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 630cd89 (the receiver counts header losses directly, the ECO tree step swaps leaves at the clk_core/clk_half crossing, ECO margins of 10 ps for setup and hold) into an empty build folder, on 8 threads. It reached the third ECO round in 112 minutes and stopped there. Nothing after the ECO stage ran: no views, no sign-off, no own checks.

Placement to route
------------------

Global route left no overflow (22.9% of the M1 to M7 resources used) and the detailed router ended with 0 violations after 33 minutes. Setup at the flow's own extraction moved as follows (ps, SS):

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core
     - clk_half
     - clk_qtr
   * - clock tree, after repair
     - +0.4
     - +9.4
     - +185.8
   * - global route, after repair
     - +0.1
     - -1.5
     - +107.1
   * - final database
     - -14.8 (44 endpoints)
     - -3.0
     - +111.6
   * - after the ECO's setup round
     - -12.9 (27 endpoints)
     - +5.0
     - +133.8

R8 had reached its final database at +8.7 ps. Every clk_core miss of R9 is one path class: the clk_core register that holds the half domain's reset (synthesis named it ``g_rx[0].u_rx.pool_rst``) drives about 4,000 loads through eleven buffers, and an OR into ``u_packer.head_data``. Its clock arrives at 394 ps against the packer's 341 ps, and the data path takes 876 ps::

   Startpoint: g_rx[0].u_rx.pool_rst$_SDFFE_PP1P_
   Endpoint: u_packer.head_data[29]$_DFFE_PP_
           394.3  394.3   clock network delay (propagated)
           136.9  943.6 v wire19621/A (BUFx16f_ASAP7_75t_SL)
           341.0 1282.2   clock network delay (propagated)
                  -14.8   slack (VIOLATED)

ECO stage
---------

The tree step on the final database, on sign-off's extraction::

   [INFO FLW-0150] clk_core: mean arrival 367.8 ps, then 367.8 ps, against 350 +- 30
   [INFO FLW-0150] clk_half: mean arrival 397.3 ps, then 404.7 ps, against 420 +- 30
   [INFO FLW-0150] clk_qtr: mean arrival 383.1 ps, then 406.2 ps, against 420 +- 30
   [INFO FLW-0153] clk_core/clk_half crossing spread 71.4 ps, then 64.5 ps after 6 leaf swaps

The setup round then saw only 11 endpoints below its 10 ps margin and closed them to +14.5 ps on its estimates, while the same database read -14.8 ps on sign-off's extraction before the round and -12.9 ps on the round's own extraction after it. The round repairs after ``global_route -start_incremental``, and the paths through the reset net, whose rerouted wires were estimated, read about 27 ps better than routed. The hold rounds then added 709 buffers in the functional mode and 1,033 in scan shift, each to a 10 ps margin, and the shift round's router stopped::

   [ERROR DRT-1231] Pin g_rx\[0\].u_rx.fifo\[346\]$_DFFE_PP_/SE does not have access point
   Error: eco.tcl, 97 DRT-1231

Diagnosis and what followed
---------------------------

- The reset path is closed at the ECO by margin: the setup round's estimate error on rerouted nets is about 27 ps, so a 10 ps margin leaves real misses. What the next run changes is in its own record.
- The shift round repeated on R9's database with a 5 ps margin still added 719 buffers and stopped on the same pin, so the count of buffers was not the cause. The ECO now keeps a free site on either side of every new cell, and, should a pin still lose its access point, destroys its net's wires and routes once more.
- The tree step moved the crossing spread from 71.4 to 64.5 ps; with the room that left, the step that takes the core tree down from its root (commit fe2b180) gives 367.8 to 364.2 ps on this database at a spread of 68.1 ps.
- R9's RTL still counted lines dropped for room at their line end. Commit cbcce70 counts them at the receiver too, so R9's layout is not the release layout, and its figures are not carried into the README.
