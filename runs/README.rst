Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV derates, 10% on the SRAMs and the specification's uncertainties; hold is at FF. Area is the cell area reported by the stage, macros excluded. Every figure here was made from the commit named in its record.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps) clk_core / clk_half / clk_qtr
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - R1
     - synthesis, 8 and 10 banks
     -
     -
     -
     -
     -
     - 57,137 / 58,661
     - 7,247 (10 banks)
   * - R2
     - placement with repair, ideal clocks
     - +3.1 / +6.4 / +169.9
     - 0
     - -0.0 (clk_qtr, 2 endpoints, not repaired)
     - 0 (trial global route)
     - not run
     - 57,927
     - 10,407 (global placement)

   * - R3
     - placement with repair, ideal clocks, from a clean clone as CI runs it
     - +3.7 / +15.4 / +41.4
     - 0
     - +0.0 (clk_qtr), not yet repaired
     - not run
     - not run
     - 58,558 placed (59,394 synthesized)
     - 7,529 (synthesis)

   * - R4
     - clock tree and global route
     - -0.8 / +0.5 / +86.8 (after global-route repair)
     - -0.8
     - +4.9 (func), +4.8 (shift)
     - 0
     - not run
     - not counted
     - not counted

   * - R5
     - detailed route, whole sign-off run (SIGNOFF FAIL)
     - -9.6 (SS, func, worst of all clocks)
     - -87.5 (func, SS)
     - -28.7 (func)
     - 0
     - 0
     - 58,647 synthesized
     - 9,042

   * - R6
     - detailed route, ECO (three rounds), whole sign-off run
     - +13.9 / +14.1 / +35.1 after the ECO (SS, func)
     - 0
     - +2.8 (shift, FF) after the ECO; -18.5 before
     - 0
     - 0
     - 63,394 placed
     - 9,167.9

   * - R7
     - make signoff from a clean clone: GDS, ECO, views, whole sign-off run
     - +8.0 (SS, func, worst of all clocks)
     - 0
     - +2.6 (shift, SS)
     - 0
     - 0
     - 63,896 placed (59,380 synthesized)
     - 9,226.8

   * - R8
     - R7's layout: ECO stage with the tree step, views, whole sign-off run (SIGNOFF OPEN), own checks
     - +8.2 / +21.4 / +38.7 (SS, func)
     - 0
     - +3.2 (shift, FF)
     - 0
     - 0
     - 63,793 placed (59,380 synthesized)
     - 9,219.3
   * - R9
     - make signoff from a clean clone of 630cd89, stopped in the ECO's scan shift round (DRT-1231)
     - -12.9 / +5.0 / +133.8 after the ECO's setup round (SS, func, flow's extraction)
     - -136.6
     - +10.1 (func, FF)
     - 0
     - 0 (router)
     - 62,521 at global route (58,843 synthesized)
     - not recorded
   * - R11
     - make signoff from a clean clone of ac12742, the ECO stage onward again at d8c7508; whole sign-off run (SIGNOFF FAIL on one hold item, OPEN once it is listed), own checks, reports
     - +5.9 / +20.3 / +113.6 (SS, func)
     - 0
     - -8.7 (func, SS, one scan input); +5.0 (func, FF), +4.4 (shift, FF)
     - 0
     - 0
     - 64,739 placed (59,785 synthesized)
     - 9,312.1
   * - R12
     - make signoff from a clean clone of 23a41c5 into an empty build folder, one run: ECO with a last slow-corner hold round, views, whole sign-off run (SIGNOFF OPEN, the absorption goal only), every own check passing, reports
     - +5.9 / +20.3 / +113.6 (SS, func)
     - 0
     - +7.3 (func, SS); +5.0 (func, FF), +4.4 (shift, FF)
     - 0
     - 0
     - 64,740 placed (59,785 synthesized)
     - 9,312.1
   * - R13
     - make signoff from a clean clone of b58360a into an empty build folder, one run: ECO with hold rounds at 8 ps and a scan shift hold round at SS, views, whole sign-off run (SIGNOFF OPEN, the absorption goal only), every own check passing, reports
     - +5.5 / +21.1 / +114.0 (SS, func)
     - 0
     - +10.3 (func, SS), +9.2 (shift, SS); +7.4 (func, FF), +5.8 (shift, FF)
     - 0
     - 0
     - 65,218 placed (59,785 synthesized)
     - 9,347.0
   * - R14
     - make signoff from a clean clone of b75094e into an empty build folder, one run: ECO rounds routing in sessions of their own and a last scan shift hold round at FF, views, whole sign-off run (SIGNOFF OPEN, the absorption goal only), every own check passing, reports
     - +5.9 / +21.1 / +113.9 (SS, func)
     - 0
     - +10.4 (func, SS), +9.2 (shift, SS); +7.3 (func, FF), +6.3 (shift, FF)
     - 0
     - 0
     - 65,225 placed (59,785 synthesized)
     - 9,347.5
   * - R15
     - global route of the shared-segment RTL (aac9d9c) with the flow of a438507, in a working copy on 5 threads, four trials (r15_global_route.rst)
     - +0.7 / +9.4 / +92.5 (SS, func, global route)
     - 0
     - +4.7 (FF, after the tree)
     - 0
     - not routed
     - 64,263 synthesized
     - 9,676.6 (placed)
   * - R16
     - make signoff from a clean clone of 62de1de into an empty build folder, restarted twice after the ECO rounds at commits 97952b5 and c4b1184 (a last setup round at SS that keeps the hold buffers; the core tree slowed on the routed block and a shift hold round at FF): SIGNOFF PASS, every own check passing (release 1.4)
     - +10.9 / +11.1 / +106.3 (SS, func; sign-off +10.9)
     - 0
     - +18.0 (func, SS), +24.7 (shift, SS); +7.9 (func, FF), +4.9 (shift, FF)
     - 0
     - 0
     - 69,206 placed (64,249 synthesized)
     - 10,047.6

   * - R17
     - make eco views from a clean clone of c73a7a1, fast-forwarded to f375f47 before the last ECO stage (the core tree may rise to 5 ps below its window's top), and make signoff at b345a13: SIGNOFF FAIL on one M3 corner-spacing marker, the other 27 checks and every own check passing
     - +1.5 / +13.1 / +19.8 (SS, func, last round's extraction; sign-off +1.5)
     - 0
     - +13.9 (func, SS), +20.9 (shift, SS); +6.4 (func, FF), +5.8 (shift, FF)
     - 0
     - 0 (1 routing marker at sign-off)
     - 70,999 placed (65,239 synthesized)
     - 10,188.9

   * - R18
     - R17's clone and build folder continued at 2e498bd: the routing repair stage on R17's last ECO database, then make signoff: SIGNOFF PASS, every own check passing (release 1.5)
     - +1.5 / +13.1 / +19.8 (SS, func, the repair's extraction; sign-off +1.5)
     - 0
     - +13.9 (func, SS), +20.9 (shift, SS); +6.4 (func, FF), +5.8 (shift, FF)
     - 0
     - 0
     - 70,999 placed (65,239 synthesized)
     - 10,188.9

Records: r1_synthesis.rst, r2_placement.rst, r3_placement_ci.rst, r4_clock_tree.rst, r5_signoff.rst (R5 and R6), r7_signoff.rst, r8_signoff.rst, r9_eco_failed.rst, r11_signoff.rst, r12_signoff.rst (release 1.1), r13_signoff.rst (release 1.2), r14_signoff.rst (release 1.3), r15_global_route.rst, r16_signoff.rst (release 1.4), r17_signoff.rst (the layout of RTL 84455f3, not signed off), r18_signoff.rst (R17's layout with its routing marker repaired, release 1.5), eco_pin_access.rst (two of R14's ECO rounds run again with the pin-access fix), mutant_proofs.rst (the surviving mutants' miters), absorption_sweep.rst (the bench's phase sweep). A run from a clean clone of cbcce70 was stopped at its clock tree once R9's ECO findings were in, and measured nothing. runs/signoff.csv holds the figures that R18's sign-off run recorded.
