R7: make signoff from a clean clone
===================================

``make signoff`` ran on a fresh clone of commit 5890f6d with an empty build folder, on 8 threads (``THREADS=8 ROUTE_THREADS=8 SIGNOFF_JOBS=8``). It rebuilt synthesis, floorplan, scan, placement, the clock trees, global and detailed routing, the ECO stage and the hand-off views, then ran the whole ``signoff run`` and the project's own checks. The flow took 101 minutes to the views, sign-off 20 more.

What changed against R6:

- The shift SDC makes ``csi_clk`` a forwarded clock of ``clk_scan``. R6 had timed it as data in shift mode (-330 ps).
- Global-route repair keeps a 20% slew margin, and the ECO's electrical repair 10%. R6's final database had 124 pins over the 320 ps limit, R7's had one (a scan input's port buffer to the first flop of chain 7, 439 ps), and the ECO mended it.
- The ECO stage takes sign-off's extraction of the final database by itself, so ``make eco`` runs its three rounds unattended.

Detailed routing converged in seven iterations::

   [INFO DRT-0199]   Number of violations = 22370.
   [INFO DRT-0199]   Number of violations = 2610.
   [INFO DRT-0199]   Number of violations = 1863.
   [INFO DRT-0199]   Number of violations = 56.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

The ECO rounds, from their logs:

.. list-table::
   :header-rows: 1

   * - Round
     - Found
     - Cells added
     - Worst before, after
   * - setup, slew and hold at SS (func)
     - 7 slew nets, 22 hold endpoints, no setup miss
     - 36
     - setup +8.7 ps at SS, unchanged
   * - hold at FF (func)
     - 154 hold endpoints
     - 154
     - -9.4 ps, +4.5 ps
   * - hold at FF (shift)
     - 320 hold endpoints
     - 352
     - -24.2 ps, +3.0 ps

Sign-off gave SIGNOFF FAIL with 26 checks passing. The one failure was the pending row for slew, under which nothing failed any more, so the row is removed. Goals (absorption) and record were open::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 14 items passed (the 14th: the stale pending row)
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   OPEN  goals        2 of 3 items passed
   SIGNOFF FAIL vsb (not signed off): 26 passed; failed: electrical; open: goals, record

Worst slack per mode and corner, from sign-off:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - func SS
     - +8.0
     - 0
     - +11.5
   * - func TT
     - +166.2
     - 0
     - +7.6
   * - func FF
     - +215.2
     - 0
     - +3.7
   * - shift SS
     - +4,228.5
     - 0
     - +2.6
   * - shift TT
     - +4,381.3
     - 0
     - +2.9
   * - shift FF
     - +4,462.9
     - 0
     - +3.0

Other figures from sign-off: 59,380 cells synthesized (53,396 logic cells, 9,552 registers), 63,896 placed, 9,226.8 um2 of cells beside 9,831.4 um2 of macros (61.5% of the core), 508 mm of wire, power 68.1 mW on the workload at TT, static drop 1.92% on VDD and 2.66% on VSS, 0 DRC violations, LVS clean, clock slew 34.9 ps at TT. Clock arrival at SS (mean of early and late): clk_core 370.4 ps, clk_half 411.6 ps, clk_qtr 389.4 ps.

The own checks passed but one. ``scripts/clock_tree.tcl`` first could not write its SPEF in a clean checkout (fixed in 4e6194a), and then failed on its figure::

   clock_tree: clk_qtr   3234 flops   mean  389.4  min  380.2  max  396.8  skew  16.6 ps
   clock_tree: crossing clk_core/clk_half  545/993 flops  ...  skew 74.7 ps
   clock_tree: FAIL, clk_qtr insertion 389.4 ps against 420

The tree stage pads each tree at its root in steps of 10 to 20 ps, and ``clk_qtr`` stopped at 450 ps of estimated arrival against 452. Routed and extracted, that is 0.6 ps below the window. The fix is the tree step at the head of the ECO stage (flow/eco_tree.tcl): a tree below its window is slowed from its root by swapping buffers for their RVT twins, which keeps footprint, pins and wiring. On R7's final database it swapped the two pad buffers of ``clk_qtr`` and moved its mean from 389.4 to 405.4 ps. Run R8 (runs/r8_signoff.rst) takes the ECO stage again with it.

Sign-off ran again on the same layout at commit 4e6194a, with the bench at exactly 6.00 Gbps and ``--record`` (R8 later wrote the committed runs/signoff.csv). Bench, coverage (99.4% of lines, 99.2% of branches), mutants (29 of 30, 19 of 20), gate simulation and every layout and timing check passed, and only the absorption goal stayed open::

   OPEN  goals        2 of 3 items passed
           fail bench_min_absorption_ns: 3605 (at least 4000)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN vsb (not signed off): 27 passed; open: goals

RTL freeze is declared on this result. Not run on R7: the hand-off views were written by ``make views`` but not read back by any tool, and the Murphi models (``make model``) were not rerun.
