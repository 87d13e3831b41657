.. ===========================================================================
.. 25_clean_signoff.rst : make signoff as one command from a clean checkout
.. ===========================================================================

=====================================================
Run 25: ``make signoff`` from a clean checkout, whole
=====================================================

``make signoff`` ran once as one command on a clean clone of commit
``a8982c1``, with an empty build folder, an empty home and eight threads a
step. It took 3 hours 10 minutes and ended with 16 steps passed and none
failed. It was the first run of the whole chain, from synthesis through both
layouts, the hand-off views and every project check to the sign-off of both
levels, as one command.

The partition's ``signoff run --release`` that followed was cut off when the
machine was shut down, and the build folder, the logs and the reports went
with it. The figures below were read from them before that; the record keeps
no excerpt of the reports, and the release runs were made again on a later
commit (run 27).

.. table:: Steps of ``make signoff`` (wall time)

   ===========================  ==========
   Step                         Time (s)
   ===========================  ==========
   synth                        78
   bank-views                   486
   top-finish                   796
   top-final-check              78
   top-floorplan-check-test     230
   handoff                      244
   handoff-test                 313
   flat-timing                  202
   signoff-fse_top              6,119
   ===========================  ==========

The sign-off step holds both levels' whole runs, the partition's first (about
33 minutes). The times of the other steps were not kept.

Results
-------

The synthesis netlist and both final DEF files had the same MD5 sums as those
of run 24, built from the same design files in another folder, so the flow
repeats exactly at a fixed thread count. The sign-off figures equalled run
24's at both levels, apart from the bench's run time.

- ``fse_bank``: SIGNOFF PASS, 28 passed.
- ``fse_top``: SIGNOFF OPEN, 28 passed, open: goals (throughput 0.948 lines a
  cycle); setup +44.9 ps and hold +7.5 ps, 84,972 endpoints, die 151,470 um2,
  23,397 cells at synthesis, 160.75 mW.
- Project checks: floorplan targets 20 passed, their test 19 of 19 broken
  layouts caught, hand-off OPEN on the listed utilization, hand-off test 7
  broken layouts and a missing one caught, flat timing as in run 24 (worst
  hold +3.6 ps at FF in ``func_aged``), flat timing test 5 of 5, scan flush
  of 4 and 36 chains, reset from an unknown state at both levels.
- The hand-off manifest listed 208 lines from commit ``a8982c1``.
- ``git status`` was clean after the run: no step writes into the checkout.
