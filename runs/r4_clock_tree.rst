R4: clock tree and global route
===============================

Made with the scripts flow/cts.tcl, flow/cts_repair.tcl and flow/global_route.tcl as committed with this record, on a placed database of the RTL of commit b41808a (before the reset generator's power-on fix and the drop-counting fix), on 8 threads.

The tree is built by script, not by stock settings. The divider flops take ``clk_core`` from the root ahead of the core tree and stay out of its balance. The SRAM clock pins are detached before the tree is built and hung on the register trees after. The clock nets are routed on M5 to M7, and each short tree is padded at its root to its target. ``csi_clk`` is taken from a balanced point of the ``clk_qtr`` tree.

Clock arrivals at SS, from the ``clk_core`` pin (the run's cts_clock.txt report)::

   clk_core_tree: mean 358.2 ps, 344.4 to 369.8 ps over 2117 registers
   clk_half: mean 397.7 ps, 379.3 to 426.6 ps over 4012 registers
   clk_qtr: mean 412.0 ps, 403.8 to 421.1 ps over 3202 registers
   csi_clk buffer output: 405.5 ps

Every mean lies within 30 ps of its target (350, 420, 420 ps), and the spread within each domain is 25, 47 and 17 ps against 80. The SRAM clock pins arrive at 327 to 388 ps. Skew at crossing flops and the port registers against sign-off's bar were not measured in this run.

Repair after the tree, one corner and mode a session:

.. list-table::
   :header-rows: 1

   * - Step
     - clk_core
     - clk_half
     - clk_qtr
   * - setup at SS, before repair
     - -36.2 ps
     - -20.9 ps
     - +156.1 ps
   * - setup at SS, after repair
     - +0.2 ps
     - +8.8 ps
     - +156.1 ps
   * - hold at FF (func), before repair
     - -123.7 ps
     - -24.0 ps
     - -59.8 ps
   * - hold at FF (func), after repair
     - +5.1 ps
     - +4.9 ps
     - +4.9 ps

Hold in scan shift at FF went from -126.5 ps (719 endpoints) to +4.8 ps. Global route finished with no overflow (22.9% of resources used). Setup after global-route repair was -0.8 ps on one clk_core endpoint, +0.5 ps on clk_half and +86.8 ps on clk_qtr.

Not done in this session: detailed routing, fill, GDS, the ECO stage, the hand-off views and a whole ``signoff run``.
