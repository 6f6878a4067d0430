R5: first routed layout and whole sign-off run
==============================================

Made with the flow scripts as committed with this record, continuing run R4 (RTL of commit b41808a). Detailed routing on 8 threads took 25 minutes and converged in six iterations::

   [INFO DRT-0199]   Number of violations = 2751.   (first iteration)
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 0.      (sixth iteration)
   [INFO FLW-0110] 0 router violations
   [INFO ANT-0002] Found 0 net violations.

``signoff run signoff/vsb.toml`` on that layout gave SIGNOFF FAIL. Most failures were pending rows under which nothing failed any longer: placement, macros, grid, routing, antenna, power, IR drop, DRC, LVS, corners, parasitics, clocks, equivalence, structure and crossings all passed, and their rows are now removed. The figures::

   power_mw=68.015 cell_area_um2=9042.5 die_area_um2=32795 wire_length_um=5.0558e+05
   setup_slack_ns=-0.31634 hold_slack_ns=-0.028715

What stays open, each in signoff/pending:

- slack: setup -9.6 ps at SS on 14 functional endpoints, hold misses of up to 29 ps, and the ``csi_clk`` output timed against ``clk_scan`` in shift mode at -315 ps, which wants a constraint of its own in the shift SDC.
- electrical: 80 pins over the 320 ps slew limit at SS.
- gatesim and rtl: this layout predates the drop-counting fix, so its netlists fail the two runs that the fix mended, and it differs from the current RTL.
- goals: absorption, 3,986.5 ns.

Not done: a rebuild of the layout from the current RTL, the ECO stage on it, the hand-off views and ``--record``.

R6: layout of the current RTL
-----------------------------

``make final`` then rebuilt the layout from the current RTL (commit 8ea2d8c). Sign-off on it passed 23 checks, gate simulation and the RTL comparison among them, and left slack, electrical, goals and record open. Setup was met at every corner. Hold missed by -18.5 ps at SS (2 endpoints), -5.3 ps at FF (11) and -15.9 ps in shift at FF (163), and 124 pins were over the slew limit. After three ECO rounds (``make eco``, run by hand for rounds 2 and 3), a scratch configuration pointed at the ECO database gave SIGNOFF OPEN with setup and hold met in both modes, 5 pins at 323.8 ps of slew, and the ``csi_clk`` output in shift at -330 ps, a constraint fault of the shift SDC. IR drop read 2.66%. Insertion (signoff's mean at SS) was 371, 411 and 395 ps, and crossing skew 81.1 ps core to half on late arrivals. ``scripts/clock_tree.tcl`` counts the divider's delay twice and fails. The layout picture is runs/final.png. The signoff configuration still names the pre-ECO database.
