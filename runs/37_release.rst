.. ===========================================================================
.. 37_release.rst : make signoff and release runs of release 1.2
.. ===========================================================================

=======================================
Run 37: make signoff of release 1.2
=======================================

A clean checkout of commit ``667df64`` built both levels from synthesis to
GDS (``make synth bank-views bank-final-image top-finish``, eight threads a
stage, 26 minutes). The checkout was then brought to commit ``0d3802d``,
which adds the bench's ``turns`` test and its place in the run list and
changes nothing that a layout step reads, and ``make signoff`` ran the
project's checks and both sign-off runs on those layouts (64 minutes). The
final DEFs equal those of the working tree's build of the same commits
(SHA-256 ``2d7a294c...`` for the top, ``06565a09...`` for the partition).

.. code-block:: text

   hold: 0 cells, hold 11.3 ps at FF and 11.0 ps in shift, setup 37.6 ps at SS
   final: setup 37.6 ps at SS, hold 11.3 ps at FF, trunk 97.3 % on M6/M7, SLVT 13.5 %
   timing: setup and hold met in 9 scenes
   limits: slew and capacitance met in 9 scenes
   SIGNOFF PASS fse_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS fse_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every project check passed: the hand-off report (8 of 8 figures) and its
test, flat timing in eight modes and corners and its test, the scan flush
and the reset from an unknown state with their tests, and the floorplan
and scan targets (20 of 20 on the final top). The checkout stood where the
locked limits are not beside it, so sign-off's lock check compared nothing
in this run, and ``record`` wrote ``runs/signoff.csv`` (commit
``2ed5ca2``) without comparing. The release runs below compare both.

Sign-off figures
----------------

.. table:: Worst slack in sign-off, setup / hold (ps), top, TNS 0 in every scene

   ===========  ======  ==================  ==================
   Mode         Corner  Run 34              Run 37
   ===========  ======  ==================  ==================
   func_aged    SS      +66.4 / +11.4       +41.3 / +32.4
                TT      +193.0 / +11.2      +158.7 / +20.4
                FF      +246.0 / +3.0       +224.3 / +11.1
   func_fresh   SS      +114.7 / +34.5      +88.0 / +35.8
                FF      +254.6 / +11.5      +233.1 / +12.7
   shift_aged   FF      +5718.6 / +1.4      +5716.4 / +10.2
   shift_fresh  FF      +5727.9 / +10.5     +5725.8 / +12.7
   ===========  ======  ==================  ==================

The partition is the layout of run 34 and gives its figures: setup +87.1
ps, hold +8.7 ps, static drop 0.611%, 15.24 mW. The top's figures against
run 34:

.. table:: Run 34 against run 37, top

   ====================================  ======================  ======================
   Figure                                Run 34                  Run 37
   ====================================  ======================  ======================
   setup at SS / worst hold (ps)         +66.4 / +1.4            +41.3 / +10.2
   flat setup at SS / hold at FF (ps)    +54.7 / +8.6            +33.4 / +8.8
   clock transition, flat at SS (ps)     58.0                    58.8
   port register skew (ps)               22.7                    24.2
   clock slew at registers, TT (ps)      49.9                    40.5
   static drop VDD / VSS                 1.072% / 1.088%         1.061% / 1.098%
   power (mW)                            175.1                   175.6
   SLVT share                            8.45%                   13.50%
   cells at synthesis / final            30,196 / 76,853         30,479 / 77,616
   gcells over capacity, global route    181                     209
   mutants caught                        29 of 30, 20 of 20      29 of 30, 20 of 20
   DRC / LVS                             0 / clean               0 / clean
   ====================================  ======================  ======================

The worst setup path at SS is now a store data input into an intake beat
register behind its clock gate, with four hold cells that the route stage
put there (``sd_data[229]`` to ``u_intake.g_beat[2].beat[229]``). The
tracker's new slot order adds about 280 cells at synthesis. Flat timing
with coupling counted 1.5 times at SS gives setup +30.5 ps and a worst
clock pin of 61.5 ps, with none at FF hold +7.0 ps, and with coupling
counted twice at SS setup +1.5 ps.

The bench's three throughput figures are 1 in the sign-off run
(``bench_lines_per_cycle``, ``bench_lines_per_cycle_spread`` and
``bench_lines_per_cycle_turns``), and both goals of the top pass. The
surviving mutants are those of run 34: partition mutants 22 and 25, and
top mutant 22, which is equivalent.

Release runs
------------

``signoff run --release`` ran on a checkout of commit ``2ed5ca2`` on the
layouts above, the partition first and the top beside it from the
partition's tenth minute. The partition's run ends in SIGNOFF PASS with 28
checks passed, among them lock (2 of 2) and record:

.. code-block:: text

   SIGNOFF PASS fse_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's release run ends in SIGNOFF PASS after 51 minutes, with both
goals and the record of 17 figures compared:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
