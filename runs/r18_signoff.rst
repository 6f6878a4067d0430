R18: R17's layout with its routing marker repaired
===================================================

R18 continues R17 (r17_signoff.rst) in R17's clone and build folder. The clone was fast-forwarded to 2e498bd, which adds the routing repair stage after the last ECO stage (941afd4, 2e498bd) and drops R17's routing row from ``signoff/pending`` (04f7ca8). The last ECO stage now writes ``eco_sized.odb`` in place of ``eco.odb``. Its inputs did not change, so it was not run again: R17's ``eco.odb``, ``.def``, ``.v`` and ``.spef`` were copied to ``eco_sized.*`` by hand, and make found every earlier stage up to date. ``make signoff THREADS=10 ROUTE_THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` then ran the repair stage, the views, sign-off, the own checks and the reports, and ended with status 0.

The first ``make signoff`` at 941afd4 stopped in the repair stage's first step. That step's sign-off run had read ``signoff/pending`` before 04f7ca8 dropped the routing row, so its routing check ended ``open``, which ``scripts/routing_markers.py`` refused. 2e498bd accepts ``open``, a failure listed in ``signoff/pending``, and the second ``make signoff`` ran the step again from its start.

The verdict::

   SIGNOFF PASS vsb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routing repair
------------------

R17's sign-off found one M3 corner-spacing marker between nets ``_025455_`` and ``net21876`` at (128.295, 71.844) um. The last ECO round's router had reported 0 violations, and a trial that routed ``net21876`` again drew the same shape. ``_025455_`` ended an M3 segment at a via at y = 71.820 um on the track at x = 128.277 um, and ``net21876`` began an M3 segment at a via at y = 71.865 um on the track at x = 128.313 um. The two ends overlapped by 18 nm in x and stood 14 nm apart in y.

The stage (mk/route.mk, section "ROUTING REPAIR"):

.. list-table::
   :header-rows: 1

   * - Step
     - What it did in R18
     - Seconds
   * - sized_routing
     - ``signoff run --only routing -D layout=eco_sized`` on the sized database: the same one marker (``FAIL routing 4 of 5 items passed``); ``scripts/routing_markers.py`` wrote it to the marker list
     - 695
   * - eco_drc_prepare
     - an M3 obstruction of 18 x 18 nm over the marker's centre, the wires of ``_025455_`` and ``net21876`` removed
     - 7
   * - eco_drc_route
     - ``flow/eco_route.tcl``: the detailed router at 18, 15, 8 and 0 violations; extraction and timing at SS in ``func``
     - 1,107
   * - eco_drc_finish
     - obstruction removed; ``check_drc`` 2 um round the spot found no marker
     - 25

The route's own timing at SS read clk_core +1.5, clk_half +13.1 and clk_qtr +19.8 ps of setup and +24.3 / +13.9 / +26.5 ps of hold, as the sized database did. Sign-off's wire length moved from 535,726 to 535,725 um and its vias from 825,462 to 825,465.

``make eco-drc-bad`` ran after the run in the same clone, with mk/route.mk of 588c1f2. The finishing check found the marker on the sized database (FLW-0170), the preparation refused a marker line out of sign-off's form (FLW-0161), and ``scripts/routing_markers.py`` refused a routing report whose failed item is an open net.

Sign-off
--------

Some lines of the run (seconds from its start)::

   PASS  equiv        6 of 6 items passed, 266 s
   PASS  lvs          7 of 7 items passed, 382 s
   PASS  slack        36 of 36 items passed, 474 s
   PASS  bench        16 of 16 items passed, 591 s
   PASS  coverage     3 of 3 items passed, 912 s
   PASS  ir           2 of 2 items passed, 1221 s
   PASS  gatesim      24 of 24 items passed, 1275 s
   PASS  drc          3 of 3 items passed, 1418 s
           note: the deck ran on 71 of the die's 352 windows; --seed draws others
   PASS  routing      5 of 5 items passed, 1436 s
   PASS  mutants      2 of 2 items passed, 1547 s
   PASS  goals        5 of 5 items passed, 0 s

Every figure that sign-off recorded equals R17's but the wire length (535,725 um, one less). Slack per mode and corner (sign-off, worst over every clock, ps):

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
     - +1.5
     - +168.5
     - +216.1
     - +13.9
     - +10.6
     - +6.4
   * - shift
     - +4,189.9
     - +4,359.4
     - +4,450.7
     - +20.9
     - +14.1
     - +5.8

``make timing-table`` on the ECO database with sign-off's extraction gives the per-clock figures of R17 to the tenth of a ps (r17_signoff.rst, section "Sign-off"). Other figures: 65,239 cells synthesized, 70,999 placed, cell area 10,188.9 um2, 64.6% routed, 10,593 flops, 69.9 mW at TT, static drop 1.95% on VDD and 2.70% on VSS, DRC 0 violations, LVS clean, coverage 99.46% of lines and 99.19% of branches, mutants 30 of 30 and 19 of 20 (survivor 96), bench 17.58 Gbps, 4,290.5 ns (4,100.4 ns at 505 bytes) and 3 cycles.

Own checks
----------

Every own check passed, run beside sign-off, with the figures of R17: scan shift through 8 chains of 1,324 or 1,325 flops (10,593), four-state reset, SLVT 4.8% of 70,999 cells, clock insertion 371.0 / 405.9 / 402.8 ps with domain skew 26.9 / 59.1 / 17.1 ps and crossing skew 75.0 / 31.6 / 45.0 ps, and 70 view slacks within 1.1 ps of the flat block.

The pictures runs/final.png, runs/units.png and runs/clock_tree.png were made again from R18's ECO database (``make eco-image`` and the reports of ``make signoff``). They are equal to R17's byte for byte, since two nets moved by a few tens of nm.

Also run, and not run
---------------------

- ``make bench-long`` at 04f7ca8 (testbench b345a13, RTL 84455f3): BENCH PASS, 17.60 Gbps at the reference line and 17.58 Gbps at the worst supported line over 120 measured lines. At the worst supported line cameras 1 and 2 deliver 4.393 Gbps of the 4.4 offered, and their latency grows from 1,065 and 751 ns on the first measured tile to 1,566 and 1,246 ns on the last.
- ``make mutant-proofs`` at 04f7ca8: every miter as expected; 96 (task ``push``, 868 s) and release 1.3's 30 (``in_line``, 1,103 s) proven equivalent by k-induction.
- ``signoff run signoff/vsb.toml -j 10 --release --out build/signoff/release`` after ``make signoff``, in the same clone at 2e498bd with R18's record in runs/signoff.csv::

     PASS  record       18 of 18 items passed, 0 s
     SIGNOFF PASS vsb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
- ``make own-checks-bad`` in the same clone at 2e498bd after the release run: every own check rejected its bad input (``own bad-input checks: every check rejected its bad input``).
- CI: ``.ci/run`` with an empty HOME on a clean clone of 1cc5838 passed 6 of 6 (``ci: 6 passed, 0 failed``), at CI_JOBS=4 beside the release run.
- The run reused R17's stages up to the last ECO stage. No clean rebuild from 2e498bd was run; it would run every stage again, about five hours.
