.. ===========================================================================
.. 31_top_tree.rst : the top's clock tree balanced again; its sign-off verdict lost
.. ===========================================================================

==================================================
Run 31: the top's clock tree, and its sign-off
==================================================

Run 30 left the top failing one check, the skew of its port registers: 8 of
3,034 came up to 89 ps after their mean at SS, against 50 ps. This run
finds the cause in the tree stage, mends it, and builds the top again in the
clone of run 30. Its sign-off run ended, but its verdict was lost with the
machine (see the last section).

Cause and change
----------------

Since run 29 the tree stage added wire buffers once the tree stood
(``repair_clock_nets`` at 80 um), against a far leaf whose slew had passed
the clock limit in run 28. Those buffers (18 in 12 nets in run 30) stand
outside the tree's balance: the failing register's clock passed five of
them, the last a ``BUFx3`` of 52 ps just before its leaf buffer. The tree
builder can keep every way between two of its cells within a length itself
and balance the tree with those buffers. The stage now asks it for 80 um
(``-distance_between_buffers``) and adds no wire buffers after it
(``a687cc6``).

The trial layout in the working folder came out the same as this run's,
cell for cell, since the layout repeats exactly at eight threads. Its
clock arrivals at the 5,629 flops on port paths, read with the flow's own
timing at SS in ``func_aged``, span 481 to 503 ps (22 ps) against 501 to
634 ps (133 ps) on run 30's layout. The flow's final report reads the
tree's skew at 19.3 ps and its slew at 59.6 ps at SS (122.9 ps and 68.6 ps
in run 30).

The top's steps again
---------------------

The change was pulled into the clone of run 30, where the partition's
layout, views and sign-off stand, since no input of theirs changed, and the
top's steps of ``make signoff`` ran again there from 06:54 UTC: ``top-finish`` at eight
threads, then the top's sign-off (eleven jobs) beside the project's checks
of the new layout (four threads). This is not a run of ``make signoff`` from
a clean checkout: the partition's steps were not run again.

.. table:: Steps (wall time)

   ===========================  ============  ====================================
   Step                         Time (s)      Lane
   ===========================  ============  ====================================
   top-finish                   745           first
   signoff-fse_top              to 09:10 UTC  beside the steps below
   top-final-check              87            beside
   top-floorplan-check-test     332           beside
   handoff                      740           beside
   handoff-test                 597           beside
   flat-timing                  188           beside
   flat-timing-test             127           beside
   scan-flush                   32            beside
   scan-flush-test              66            beside
   reset-x                      8             beside
   reset-x-test                 23            beside
   ===========================  ============  ====================================

.. table:: The top's final layout

   ========================================  ====================  ====================
   Figure                                    run 30                run 31
   ========================================  ====================  ====================
   cells on the final layout                 76,340                77,287
   SLVT share (hand-off report)              10.15%, 7,752 cells   10.37%, 8,018 cells
   clock trunk on M6-M7 (hand-off)           97.97% of 6,291 um    97.86% of 6,324 um
   tree skew / slew at SS (flow report)      122.9 / 68.6 ps       19.3 / 59.6 ps
   setup / hold at the flow's last step      +35.1 / +11.8 ps      +46.6 / +12.1 ps
   global route, gcells over capacity        243                   196
   after repair (within 50 um of keep-out)   (147)                 (84)
   detailed route violations                 0                     0
   ========================================  ====================  ====================

.. code-block:: text

   FLOORPLAN TARGETS PASS: 20 checks on build/flow/fse_top/final.def
   FLOORPLAN CHECK TEST PASS: 19 broken layouts caught
   HAND-OFF PASS: 8 figures
   HAND-OFF TEST PASS: 9 broken layouts and models, a missing layout and missing models caught
   flat func_aged SS: setup +46.6 ps TNS 0.0, hold +25.2 ps TNS 0.0; hold inside +25.2, into +139.5, out of +147.3, top +31.1 ps
   flat func_aged FF: setup +259.7 ps TNS 0.0, hold +9.8 ps TNS 0.0; hold inside +9.8, into +64.7, out of +68.7, top +12.1 ps
   flat func_fresh SS: setup +103.8 ps TNS 0.0, hold +25.2 ps TNS 0.0; hold inside +25.2, into +149.1, out of +157.6, top +32.9 ps
   flat func_fresh FF: setup +268.7 ps TNS 0.0, hold +12.1 ps TNS 0.0; hold inside +12.1, into +69.3, out of +72.7, top +13.8 ps
   FLAT TIMING TEST PASS: unchanged inputs pass, 5 broken inputs fail for their reason
   SCAN FLUSH PASS: 4 chains (fse_bank), 36 chains (fse_top)
   RESET X PASS: fse_bank and fse_top, both reset lengths

Flat hold at FF in ``func_aged`` on the top's own paths rose from +6.0 ps
(run 30) to +12.1 ps, and into the partitions from +39.4 to +64.7 ps.

The top's sign-off
------------------

The top's sign-off run (``signoff run signoff/fse_top.toml -j 11
--record``) ended at 09:10 UTC, when its ``--record`` wrote
``runs/signoff.csv`` in the clone. The machine was shut down before its
report was read, and the build folder with the report and the log was lost,
so the run's verdict is not known. Its log, read at 08:08 UTC, showed the
timing, static drop, LVS, power and mutant checks passed and the
design-rule check on 98 of 348 windows. The figures it recorded for the top
(the file stayed in the clone):

.. code-block:: text

   fse_top,setup_slack_ns,0.062589
   fse_top,hold_slack_ns,0.010157
   fse_top,power_mw,175.174
   fse_top,cell_area_um2,13966
   fse_top,die_area_um2,168629
   fse_top,synth_cells,30196
   fse_top,timed_endpoints,85320
   fse_top,exceptions,2

With no verdict these sign off nothing. The top of ``a687cc6`` is signed
off only by a whole run that ends in SIGNOFF PASS, which run 32 sets out to
give (``make signoff`` from a clean checkout of ``a687cc6``).
