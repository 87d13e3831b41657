.. ===========================================================================
.. 19_top_signoff.rst : whole sign-off run of fse_top
.. ===========================================================================

=====================================
Run 19: whole sign-off run of the top
=====================================

``signoff run signoff/fse_top.toml -j 10 --record`` ran whole on the top of
run 17, after its slew ECO, with the partition signed off in run 18, in the
working copy of commit ``e97c1cb`` with the bump feed points of commit
``51fdde4``, in 82 minutes. The verdict was SIGNOFF FAIL: 25 checks passed, ``ir``
failed, and ``equiv``, ``rtl`` and ``goals`` stood open on their rows of
``signoff/pending``. The ``ir`` miss was entered there after the run had
started. The figures were written to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  placement    4 of 4 items passed, 95 s
   PASS  crossings    4 of 4 items passed, 163 s
   PASS  bench        16 of 16 items passed, 448 s
   PASS  grid         7 of 7 items passed, 552 s
   PASS  macros       7 of 7 items passed, 649 s
   PASS  coverage     3 of 3 items passed, 687 s
   PASS  parasitics   3 of 3 items passed, 834 s
   PASS  electrical   25 of 25 items passed, 839 s
   PASS  slack        72 of 72 items passed, 847 s
   PASS  gatesim      24 of 24 items passed, 849 s
   PASS  corners      17 of 17 items passed, 862 s
   PASS  power        4 of 4 items passed, 969 s
   PASS  lvs          7 of 7 items passed, 1436 s
   PASS  routing      5 of 5 items passed, 1551 s
   FAIL  ir           0 of 2 items passed, 1803 s
           fail drop/VDD: 2.7009 % (at most 1.3), 18.9 mV at u_bank1 (203.652, 237.957)
           fail drop/VSS: 2.2773 % (at most 1.3), 15.9 mV at u_bank4 (74.628, 44.847)
   PASS  exceptions   3 of 3 items passed, 2477 s
   PASS  clocks       20 of 20 items passed, 2480 s
   PASS  constrained  33 of 33 items passed, 2481 s
   PASS  sdc          43 of 43 items passed, 2491 s
   PASS  mutants      2 of 2 items passed, 3382 s
   PASS  drc          3 of 3 items passed, 4901 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL fse_top (not signed off): 25 passed; failed: ir; open: equiv, rtl, goals; not applicable: frozen, antenna, rebuilt, faults, record

The table below gives the worst slack of each mode and corner in sign-off,
with the partitions timed by their Liberty views.

.. table:: Top slack in sign-off, in ps

   ============  ======  ======  ======  ======  ======  ======
   Mode          SS              TT              FF
   ------------  --------------  --------------  --------------
   \             Setup   Hold    Setup   Hold    Setup   Hold
   ============  ======  ======  ======  ======  ======  ======
   func_aged     +52.7   +35.2   +178.0  +21.1   +257.1  +8.9
   func_fresh    +88.2   +38.1   +202.8  +23.5   +264.8  +12.9
   shift_aged    +5463   +35.2   +5627   +21.1   +5729   +8.9
   shift_fresh   +5506   +38.1   +5657   +23.5   +5737   +12.9
   ============  ======  ======  ======  ======  ======  ======

No path fails, so every TNS is 0. Flat timing across both levels (run 15) agrees: the worst
flat hold at FF in ``func_aged`` is +6.8 ps, and +56.2 ps across the
partition pins.

.. table:: Top sign-off figures

   ====================================  ===========================
   Figure                                Value
   ====================================  ===========================
   die                                   536.328 x 282.420 um
   die area                              151,470 um2
   cells, taps and fill left out         64,977
   clock skew / latest latency           28.9 / 415.6 ps
   clock slew at TT                      44.7 ps
   port skew                             21.9 ps
   static IR drop, VDD and VSS           2.70% and 2.28% (limit 1.3%)
   power on the workload                 152.5 mW (partitions 112.7 mW)
   router and DRC violations             0 and 0
   coverage, lines and branches          99.5% and 99.4%
   mutants, all and control              27 of 30 and 17 of 20
   cells in all levels                   156,610
   ====================================  ===========================

The static drop misses its 1.3% share at both rails. Fed at 165 VDD and 150
VSS points under the bumps, the top's own cells reach 9.2 mV (1.31%) in the
spine, against 26.8 mV when the spine had no M6 strap between its bands
(run 17). The worst nodes are the partitions' supply nodes at their centres,
14 to 19 mV, where the analysis draws each partition's 14.1 mW from its run.
M7 over the partitions at half the pitch and M6 straps across the whole
spine are the next changes to the grid; the miss stands in
``signoff/pending``. The three scan-input items of ``equiv`` and ``rtl``
stand there too, with the stand-in checks named in the README.
