.. ===========================================================================
.. 02_partition_placement.rst : first floorplan and placement of fse_bank
.. ===========================================================================

=============================================
Run 02: partition floorplan and placement
=============================================

The partition outline was derived from the synthesized area instead of the
first estimate: 2,554 um2 of cells, 372 um2 for the scan swap, 20% growth for
the tree and repair, 1,801 port buffers, taps and the 1,556 um2 SRAM, for a
predicted 52.75% on the final layout. This gave a die of 116.262 x 87.210 um,
smaller than the plan's 126 x 94 um, because the netlist is well under the
planned 4,300 um2.

.. table:: Partition after global placement and repair

   ================================  ===============================
   Figure                            Value
   ================================  ===============================
   die                               116.262 x 87.210 um
   utilization at placement          50.78%
   worst setup slack, SS func_aged   +47.9 ps (ideal clocks)
   TNS                               0
   cells after repair                24,872
   scan chains                       1,275 / 1,275 / 1,275 / 1,276
   floorplan and scan target check   18 of 18 items pass
   ================================  ===============================

A first attempt with a 10% growth allowance reached 53.93% at placement, and
the target check failed on utilization. The allowance was raised to 20%: 12%
measured through placement plus 8% for the tree and the repairs after it.
This figure must be measured again after the clock tree. A probe of global
routing found 29 gcell edges over capacity near the middle of the spine edge,
where the pins are densest. Placed timing uses ideal clocks and estimated
wires, so it is an estimate.
