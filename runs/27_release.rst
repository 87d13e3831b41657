.. ===========================================================================
.. 27_release.rst : release run of 1.0, make signoff and the release bars
.. ===========================================================================

=======================
Run 27: release run 1.0
=======================

Release 1.0 is commit ``83c047c``: the design of run 24 with the partition
chain stage registers named in the floorplan check (``a8982c1``) and the
bench checks of run 26. ``make signoff`` ran once as one command on a clean
clone of that commit, with an empty build folder, an empty home and eight
threads a step, and ``signoff run --release`` followed at each level in the
same clone, one after the other, at twelve threads.

``make signoff``
----------------

It ended with 16 steps passed and none failed in 2 hours 34 minutes
(13:42 to 16:16 UTC), on a machine faster than that of run 25.

.. table:: Steps of ``make signoff`` (wall time)

   ===========================  ==========
   Step                         Time (s)
   ===========================  ==========
   synth                        43
   bank-views                   241
   bank-final-image             5
   top-finish                   590
   top-final-check              58
   top-floorplan-check-test     202
   handoff                      177
   handoff-test                 195
   flat-timing                  122
   flat-timing-test             85
   scan-flush                   22
   scan-flush-test              45
   reset-x                      5
   reset-x-test                 16
   signoff-fse_bank             1,709
   signoff-fse_top              5,693
   ===========================  ==========

Every figure of the final layouts equals run 24's: cells, areas, wire
length, slack in every mode and corner, power and static drop. The files of
runs 24 and 25 went with the replaced machine, so their checksums could not
be compared with this run's (MD5 ``9013792c...`` for the partition's final
DEF and ``1d092ff1...`` for the top's). ``git status`` stayed clean: the
figures that ``--record`` writes to ``runs/signoff.csv`` are unchanged. The
hand-off manifest lists 99 files of both levels and the grade, from commit
``83c047c``.

.. code-block:: text

   FLOORPLAN TARGETS PASS: 20 checks on build/flow/fse_top/final.def
   FLOORPLAN CHECK TEST PASS: 19 broken layouts caught
   HAND-OFF OPEN: 1 of 6 figures missed and listed in signoff/pending, the rest pass
   HAND-OFF TEST PASS: 7 broken layouts and a missing one caught
   flat func_aged SS: setup +46.0 ps TNS 0.0, hold +21.5 ps TNS 0.0; hold inside +32.3, into +127.1, out of +154.6, top +21.5 ps
   flat func_aged FF: setup +253.3 ps TNS 0.0, hold +3.6 ps TNS 0.0; hold inside +9.0, into +51.4, out of +65.6, top +3.6 ps
   flat func_fresh SS: setup +86.7 ps TNS 0.0, hold +28.8 ps TNS 0.0; hold inside +37.0, into +136.3, out of +163.7, top +28.8 ps
   flat func_fresh FF: setup +259.7 ps TNS 0.0, hold +9.9 ps TNS 0.0; hold inside +10.7, into +55.1, out of +69.0, top +9.9 ps
   FLAT TIMING TEST PASS: unchanged inputs pass, 5 broken inputs fail for their reason
   SCAN FLUSH PASS: 4 chains
   SCAN FLUSH PASS: 36 chains
   RESET X PASS: fse_bank, cycles c+2 to c+71
   RESET X PASS: fse_top, cycles c+8 to c+72

.. code-block:: text

   SIGNOFF PASS fse_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN fse_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   lane: 16 passed, 0 failed

Figures
-------

.. table:: Sign-off figures of run 27

   ===========================  ==================  ==================
   Figure                       fse_bank            fse_top
   ===========================  ==================  ==================
   setup, func_aged SS          +79.4 ps            +44.9 ps
   hold, worst                  +8.5 ps (FF)        +7.5 ps (FF shift)
   TNS, every mode and corner   0                   0
   static drop VDD / VSS        0.559% / 0.559%     0.801% / 0.873%
   power on the workload        14.69 mW            160.75 mW
   cells at synthesis           20,233              23,397
   cells on the final layout    31,261              67,732
   die area                     10,604 um2          151,470 um2
   utilization                  57.92%              64.22%
   DRC violations               0                   0
   line / branch coverage       98.9% / 98.6%       99.3% / 99.1%
   mutants caught               28 of 30            28 of 30
   control mutants caught       20 of 20            20 of 20
   bench run time               19.0 s              21.6 s
   throughput run               0.948               0.948
   ===========================  ==================  ==================

Setup and hold at every mode and corner equal the tables of run 24. The
top's global route, after repair, left 149 gcells over capacity, all with
free tracks, and detailed routing ended with no violation; run 24's record
gives 197 for the same step, on a layout with the same final figures, and
the cause of the difference in that count was not found. The SRAM derate
on a timed path reads 254.2 ps for 218.0 ps late (1.166) and 196.2 ps early
(0.900) in the partition's aged SS hand-off report. The two
surviving mutants at the top are those of run 26: number 2, which only lowers
the throughput run's figure, and number 22, which is equivalent. The
partition's survivors are the two reset-only mutants of run 26.

Release bars
------------

``signoff run --release`` then ran at each level on the build of ``make
signoff``, the partition first (22 minutes) and the top after it (75
minutes), each with its own output folder. Under the release bars nothing may
be open, so the throughput row of ``signoff/pending`` counts as a failure.
Both runs compared their figures with ``runs/signoff.csv`` (check
``record``, 15 of 15 at each level).

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS fse_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4514 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        1 of 2 items passed, 0 s
           fail bench_lines_per_cycle: 0.94775 (at least 1) [open: 0.948 against at least 1.0 after three attempts ...]
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF FAIL fse_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 is therefore not signed off. The partition meets every release
bar. The top fails only the throughput goal, at 0.948 lines a cycle against
1.0 after the three attempts of run 23. The partition's utilization, 57.92%
against 53%, is a target of the requirements that the project's floorplan
and hand-off checks judge, not a sign-off bar, and stays open beside it in
``signoff/pending``.

Landing checks
--------------

``.ci/run`` on a clean clone of commit ``292e286`` (the design files of
``83c047c``), with an empty home, ended with 9 passed and 0 failed in about
16 minutes, the function lane with the longer bench of run 26 included.
