R2: placement with scan, ideal clocks
=====================================

Made from commit 459a2d9. ``make flow-place`` took the ten-bank netlist through floorplan, scan swap, pins, power grid, timing-driven global placement, scan stitching into eight chains of 1,190 flops, electrical repair, setup repair and detailed placement, on 6 threads in about 5 minutes.

Two faults came up on the way and shaped the flow:

- Timing-driven global placement aborted inside the timer while a generated clock existed. The placer was rebuffering the nets between the divider flops and their clock buffers. Those nets are now marked do-not-touch during placement.
- Repair skips nets held constant, so ``scan_en`` (case analysis 0 in the functional SDC) reached its 9,520 scan-enable pins unbuffered, with a slew of about 116 ns. The net is freed for repair to get its buffer tree.

Report excerpt (build/flow/reports/place_timing.txt)::

   ss     max clk_core         wns       3.1 ps  tns         0.0 ps  violations 0
   ss     max clk_half         wns       6.4 ps  tns         0.0 ps  violations 0
   ss     max clk_qtr          wns     169.9 ps  tns         0.0 ps  violations 0
   ff     min clk_qtr          wns      -0.0 ps  tns        -0.0 ps  violations 2

The worst clk_core paths end at the egress ``usb_tx_data`` registers, the retry buffer's bank write-data registers (from ``oldest``) and the packer's ``remaining`` count. The worst clk_half path is the tiler's tile queue write. Setup is met on every clock with ideal clocks, within the 5% of the period that this stage allows. Hold is not yet repaired, and seven slew violations of 0.3 ps remain. A trial global route showed no overflow, 22% usage overall and 1.7% on M7. ``signoff run --early`` on this database gave SIGNOFF PARTIAL with lock, placement, constrained, sdc and exceptions passing.

Not run here: the clock tree, routing, shift-mode timing, power and IR drop.
