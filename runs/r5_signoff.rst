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
