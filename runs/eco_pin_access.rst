Pin access in the ECO rounds: two of R14's rounds run again
===========================================================

In R13 and R14 the ECO's detailed router stopped in its second optimization iteration on a pin of an untouched scan flop:

::

   [ERROR DRT-1231] Pin u_pool.g_stream\[0\].entry\[3\]\[63\]$_DFFE_PP_/SI does not have access point
   [ERROR DRT-1231] Pin u_pool.g_stream\[0\].entry\[2\]\[50\]$_DFFE_PP_/SE does not have access point

The first came in R14's functional FF round, the second in its last round. The retry in a new session routed both clean, at the cost of a second whole-block route each (28 and 26 minutes at 10 threads). R13's record put it down to new hold buffers in the rows above and below the pin. That was wrong.

Cause
-----

We listed every cell within 1 um and one row of both flops before and after each round's legalization, in R14's databases. The lists are the same, so no new cell came near either pin. The pins' own nets were stored split on a gcell line that crosses the pin:

- ``_004119_`` reaches the SI pin (M2, x 152,639 to 152,762) in two pieces that meet at x = 152,760, a gcell line (268 x 570). Only 2 nm of the pin lie past it, and none of its access points.
- ``net20434`` reaches the SE pin (M2, x 132,781 to 133,799) in pieces that meet at x = 132,810 (233 x 570). Only 29 nm of the pin lie on the near side, again without an access point.

Both lines are edges of the router's worker boxes in its second iteration, where both errors came. Our reading is that the worker on the side without an access point picks up the pin through the split end and stops. The router's source is not installed here, so this rests on the geometry and the logs. It fits R14's own retry, which destroyed only ``_004119_`` and routed with the same violation counts and no error.

Fix
---

``flow/eco.tcl`` now scans every routed net before the round's wires are destroyed. A net whose stored wire has a point on a gcell line that lies on one of the net's own pin shapes (same layer, within half a wire width) is routed again with the changed cells' nets (``FLW-0137``). The scan takes about 15 s a round. It finds 59 such nets in R14's input to the last round, among them both failing ones. The site of padding beside new cells and the retry in new sessions stay.

Runs
----

Both rounds were run again from R14's own inputs, at 4 threads, with the fix. Hold is the round's own summary at FF, not sign-off's figure.

.. list-table::
   :header-rows: 1

   * - Round
     - Run
     - Nets routed again
     - Sessions
     - DRT-1231
     - Violations left
     - Hold after the round (ps)
   * - func_ff
     - R14
     - 1,433
     - 2
     - yes
     - 0
     - +7.5 / +6.8 / +8.0 / +11.4 (clk_core / clk_half / clk_qtr / clk_ring)
   * - func_ff
     - fix
     - 1,485 (52 from the scan)
     - 1
     - no
     - 0
     - the same
   * - shift_ff_last
     - R14
     - 32
     - 2
     - yes
     - 0
     - +6.3 (clk_scan)
   * - shift_ff_last
     - fix
     - 91 (59 from the scan)
     - 1
     - no
     - 0
     - the same

Unchanged scripts on the same input stopped again with DRT-1231 on the SE pin, so the failure repeats at 4 threads.

Not checked
-----------

- The mechanism inside the router is inferred, not read from its code.
- The router can make new split ends within a session, so DRT-1231 can still come mid-session. The retry stays for that.
- Only these two rounds were run. The other rounds, a whole ECO stage and sign-off on the result were not. Each round now routes 40 to 60 more old nets again, and timing in modes and corners that a round does not report can move a little.
- Block pins are not scanned.
