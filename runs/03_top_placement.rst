.. ===========================================================================
.. 03_top_placement.rst : first floorplan, placement and global route of fse_top
.. ===========================================================================

===================================================
Run 03: top floorplan, placement and global route
===================================================

The top outline follows from the partition of run 02: two 15.12 um strips,
three 126.288 um column pitches plus one partition width, and two partition
heights around a 104.22 um spine, giving 525.366 x 278.640 um (1.89:1). The
partition views came from the placed partition of run 02, with no clock tree,
so every figure below is an estimate.

.. table:: Top after placement and global route

   ==============================================  ===================================
   Figure                                          Value
   ==============================================  ===================================
   placed WNS / TNS, SS func_aged                  -59.2 ps / -609.1 ps
   after repair on the global routes               worst slack +9.7 ps
   cells after repair                              59,228, plus 7,507 taps
   SLVT share                                      1.2% placed, 12.7% after route repair
   overflow, first route (die / keep-out / spine)  107 / 28 / 44
   overflow after repair                           69 / 12 / 24, worst gcell 2
   ==============================================  ===================================

Most placed misses were the 15 ``scan_out`` ports of the east partitions,
which cross about 500 um to the west edge inside the 400 ps port budget, and
the tracker's credit logic (-23 ps). About 41,500 of the added cells are
repeaters on the spine buses, which the plan's 17,000 cells leave out.

The keep-out gap below the upper row was set at 4 um after trials: gaps of
6, 10 and 20 um gave 21, 79 and 316 overflows around the keep-out against 10
at 4 um. Regions that forced the units into the specification's west-to-east
order made placed WNS -88.5 ps and route overflow 6,388, so the placer's own
order stands: intake, splitter, checkpoint and aligner in the first 40 um, the
tracker across the spine and the snoop unit at the east edge.
