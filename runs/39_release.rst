.. ===========================================================================
.. 39_release.rst : make signoff and release runs of release 1.3
.. ===========================================================================

===================================
Run 39: make signoff of release 1.3
===================================

A clean checkout of commit ``8223af3`` ran ``make signoff`` on a new
machine: synthesis, both levels to GDS, the project's checks of the final
layouts with their tests, and both sign-off runs (eight threads a layout
stage, 1 hour 38 minutes). The RTL, constraints and flow are those of
release 1.2, and the final DEFs equal run 37's (SHA-256 ``2d7a294c...`` for
the top, ``06565a09...`` for the partition). The checkout stood beside the
locked limits, so sign-off's lock check compared them at both levels.

.. code-block:: text

   SIGNOFF PASS fse_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS fse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project check passed: the floorplan and scan targets of the final
top, the hand-off report and its test, flat timing in eight modes and
corners and its test (hold +8.8 ps at FF), and the scan flush and the reset
from an unknown state with their tests. ``record`` wrote
``runs/signoff.csv`` (commit ``aed788d``). Every figure in it equals run
37's, and the top adds ``bench_lines_per_cycle_spread_wide`` at 1.

.. table:: Top sign-off figures, run 39

   ====================================  ==================================
   Figure                                Run 39
   ====================================  ==================================
   setup at SS, func_aged (ps)           +41.3, ``sd_data[229]`` to
                                         ``u_intake.g_beat[2].beat[229]``
   worst hold (ps)                       +10.2, shift at FF
   port register skew (ps)               24.2 at SS
   clock slew at registers, TT (ps)      40.5
   static drop VDD / VSS                 1.061% / 1.098%
   power on the workload (mW)            175.6
   DRC / LVS                             0 / clean
   mutants caught                        29 of 30, 20 of 20
   line and branch coverage              99.42% and 99.22%
   goals                                 ``bench_lines_per_cycle``,
                                         ``_spread`` and ``_spread_wide``
                                         at 1, each at least 1
   ====================================  ==================================

The partition gives run 37's figures: setup +87.1 ps, hold +8.7 ps, static
drop 0.611%, 15.24 mW. The bench, mutants and coverage ran on the bench of
commit ``8223af3``, with ``spread_wide`` in its third run. Commits up to
``aed788d`` add the spread bound, its monitor and the ``+fills`` plusarg,
which no bench run uses.

Release runs
------------

``signoff run --release`` ran on the same checkout brought to commit
``aed788d``, on the layouts above, the partition first and the top beside
it from the partition's sixth minute. The partition's run ends in SIGNOFF
PASS after 34 minutes with 28 checks passed, lock (2 of 2) and record (15
of 15) among them. The top's ends in SIGNOFF PASS after 82 minutes, with
the three goals and the record of 18 figures compared:

.. code-block:: text

   SIGNOFF PASS fse_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals pass on the bench's seed. ``make spread-seeds`` on the same
commit still fails on seven of its 32 runs (run 38), which no sign-off
check reads.
