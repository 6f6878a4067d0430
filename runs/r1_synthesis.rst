R1: first synthesis at eight and ten banks
==========================================

Made from commit 459a2d9. We synthesized the full RTL with ``make flow-banks`` (flow/synth.tcl, Yosys with read_slang, flops mapped to DFFHQNx1, LVT, RVT and SLVT allowed) at ``NUM_BANKS`` of 8 and 10.

::

   NUM_BANKS 8: cells 57137 flops 9388 macros 12 buffers 5406 slvt_pct 12.1
   NUM_BANKS 10: cells 58661 flops 9520 macros 14 buffers 5809 slvt_pct 11.9

The two extra banks cost about 1,500 cells, mostly in the crossbar muxes and the longer next-pointer table. The design is 17% above the planned 50,000 cells. The receivers (about 4,900 cells each, 528 flops of output queue) and the tiler's eight stored tile descriptors account for most of the difference, and the plan did not count them at that size.

Decision: ``NUM_BANKS`` stays at 10, since absorption needs it (the bench measures 3,982 ns at ten banks already, below the 4,000 ns goal). The outline is sized from the ten-bank netlist: 7,447 um2 of cells and 9,831 um2 of macros at 56% give a core of 209.52 x 149.04 um (aspect 1.406) after rounding to the 2.16 um grid, which fills 55.3%.
