.. ===========================================================================
.. 14_outline_resize.rst : partition outline for 53% and both levels rebuilt
.. ===========================================================================

====================================================
Run 14: partition outline for 53%, both levels again
====================================================

The partition's final layout of run 08 read 53.80% against the 53% target.
Its outline had been sized with 20% growth from the scan netlist to the final
layout, and the 32-slot netlist grew 24.6%. The growth allowance is now 25%,
which widens the partition from 117.396 x 88.020 um to 119.016 x 89.100 um.
Both levels were then rebuilt from the netlists of the landed RTL with
``make bank-views top-finish top-final-check`` on eight threads, the
partition in 6 minutes and the top in 15.

.. table:: Partition before and after, flow figures on extracted routes

   ==================================  ===================  ===================
   Figure                              Run 08               Run 14
   ==================================  ===================  ===================
   die                                 117.396 x 88.020 um  119.016 x 89.100 um
   utilization, cells, taps and SRAM   53.80%               52.73%
   setup, SS func_aged                 +60.9 ps             +81.3 ps
   hold, FF func_aged                  +8.6 ps              +5.5 ps
   clock skew / slew at SS             21.8 / 48.7 ps       21.7 / 47.0 ps
   trunk wire on M5 and M6             96.2%                96.7%
   SLVT share                          1.7%                 3.3%
   cells, taps and fill left out       27,770               28,971
   router violations                   0                    0
   ==================================  ===================  ===================

The top's final check then failed four scan items on a layout whose chains
are intact. Timing repair had put 2,148 CKINVDC inverters on data nets, some
on the scan chains, and the chain trace passed only cells named BUF, HB and
INV. The chains read 80, 1307, 294 and 351 flops and two partition chains
"not alone". With CKINVDC among the repeaters the same DEF reads four chains
of 1306 to 1307 flops and every partition chain on its ports, and the
gate-level scan flush (run 15) shifts every chain through. The flow's own
results did not change, since the same procedures only mark port buffers
and trace the tree.

.. table:: Top after the partition change, flow figures on extracted routes

   ==================================  =====================
   Figure                              Run 14
   ==================================  =====================
   die                                 536.328 x 282.420 um
   channels between partitions         10.008 um
   setup, SS func_aged                 +49.5 ps
   hold, FF func_aged                  +14.1 ps
   clock skew / slew at SS             16.6 / 59.9 ps
   partition flops after the top's     1.0 to 9.5 ps at SS,
   mean                                6.2 to 16.2 ps at FF
   trunk wire on M6 and M7             97.8%
   SLVT share                          10.7%
   cells, taps and fill left out       64,240
   gcells over capacity after repair   219, 69 within 10 um of the keep-out
   router violations                   0
   final floorplan and scan check      20 of 20 pass
   ==================================  =====================

Global-route overflow after repair rose from 81 gcells (run 09) to 219, in
short columns beside and below the keep-out where routes below M5 must go
round it. Detailed routing cleared all of it.

Two rings round the keep-out were tried at global route to thin the cells
against its sides. A 6 um partial blockage at 40% density stopped the
legality check, because it covered fixed taps. A soft 4 um ring placed and
routed, but left 217 gcells over capacity, 102 of them near the keep-out,
against 219 and 69 without it, so neither was kept.
