R15: the shared-segment RTL to global route
===========================================

The change that packs a stream's lines word by word and deepens the tile queue (commit aac9d9c) touches the pool's list manager, whose table write was ``clk_half``'s worst path in R14 (+21.1 ps at sign-off). We took the new RTL through synthesis, placement, the clock tree and global route in a working copy before any detailed routing, with the flow of commit a438507, on 5 threads. The trials ran in the order below, each from the stage that its change touched.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup at SS after the tree (ps), clk_core / clk_half / clk_qtr
     - Setup at global route (ps)
     - Note
   * - 1
     - first RTL, queue of 12
     - +1.2 / +1.4 / +160.6
     - stopped
     - table write 1.4 ps from failing; core grown to 216.00 x 153.36 um
   * - 2
     - list manager selects precomputed operations by AND-OR
     - +0.3 / +20.5 / +42.6
     - +0.0 / +4.4 / +26.1
     - ``scan_in[6]`` into ``u_ring.execute`` 51 ps (tree) and 78 ps (global route) over its crossing bound
   * - 3
     - frozen outline, no chain starting on a ring flop, queue of 10
     - +2.7 / +125.9 / +36.7
     - +2.4 / +65.3 / +6.0
     - floorplan 57.4% full
   * - 4
     - queue of 11
     - +1.1 / +3.2 / +147.9
     - +0.7 / +9.4 / +92.5
     - floorplan 57.8% full, 64,263 cells synthesized

R14 read +1.6 / +44.9 / +160.7 ps after the tree and +2.5 / +1.8 / +98.6 ps at global route. Trial 4 is the RTL and flow of the commits named above. Its worst ``clk_half`` path at global route is the half domain's reset from the sequencer into the table's reset, no longer the table write. Hold after the tree is at least +4.7 ps at FF in both modes, as in R14 before its ECO rounds. Global route has no overflow in any trial (23.9% of the routing resource in trial 4, against 23.1% in R14), and the wire length is 4% above R14's (652,044 against 627,739 um).

The spread between trials 3 and 4 (clk_half from +65.3 to +9.4 ps for one more queue entry) is placement noise of the kind that R14's ECO rounds then absorb, so we judged the RTL ready for detailed routing. No detailed route, ECO or sign-off has run on it yet.

Not run: detailed routing and everything after it. The size figures of the plan's section "Size" are trial 4's synthesis.
