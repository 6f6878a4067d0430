R3: placement after the counting and reset fixes, as CI runs it
================================================================

Made from commit e47a211 in a clean clone by ``.ci/run`` (12 minutes on 6 cores, with the signoff function checks). The RTL now carries the drop-counting fixes and the reset generator's power-on fix, which add about 700 cells against R1.

::

   ss     max clk_core         wns       3.7 ps  tns         0.0 ps  violations 0
   ss     max clk_half         wns      15.4 ps  tns         0.0 ps  violations 0
   ss     max clk_qtr          wns      41.4 ps  tns         0.0 ps  violations 0
   ff     min clk_qtr          wns       0.0 ps  tns         0.0 ps  violations 0
   PASS utilization: 55.6% of a 209.5 x 149.0 um core, target 56%
   PASS slvt_share: 4.7% of 58558 cells, at most 32%
   PASS scan_chains: lengths 1194 1194 1194 1194 1194 1194 1194 1194, 9552 of 9552 flops chained, broken: none

clk_qtr lost about 130 ps against R2. Its worst path is now the receivers' reset fan-out, which the counting fix widened. It still meets with 41 ps to spare, and the outline is unchanged. In the same CI run ``signoff run --only lock,design,bench,coverage,mutants`` passed: 15 of 15 bench items, coverage at the 90% bars, mutants 26 of 30 and 17 of 20.
