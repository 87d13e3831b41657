.. ===========================================================================
.. 32_release.rst : make signoff of a687cc6 from a clean checkout, release runs
.. ===========================================================================

==========================================================
Run 32: make signoff of release 1.1, and its release runs
==========================================================

``make signoff`` ran once as one command on a clean clone of commit
``a687cc6``, with an empty build folder, an empty home and eight threads a
layout step, from 12:56 to 13:52 UTC (55 min 56 s), on a machine faster than
that of run 30. Both levels ended in SIGNOFF PASS and all eleven project
check steps passed. ``signoff run --release`` then ran at each level on the
build of ``make signoff`` in the same clone, at commit ``3a1205e`` (the
design files of ``a687cc6`` and the figures that this run's ``--record``
wrote to ``runs/signoff.csv``), one after the other, each with its own
output folder and twelve jobs.

``make signoff``
----------------

.. table:: Steps of ``make signoff`` (wall time)

   ===========================  ==========  ==========================
   Step                         Time (s)    Phase
   ===========================  ==========  ==========================
   synth                        22          1
   bank-views                   138         1
   bank-final-image             3           1
   signoff-fse_bank             1,082       2, beside the steps below
   top-finish                   284         2
   top-final-check              32          2
   top-floorplan-check-test     104         2
   handoff                      328         2
   handoff-test                 204         2
   flat-timing                  67          2
   flat-timing-test             42          2
   scan-flush                   11          2
   scan-flush-test              22          2
   reset-x                      3           2
   reset-x-test                 8           2
   signoff-fse_top              2,088       3
   ===========================  ==========  ==========================

Both final layouts are those of run 31 (the top, 77,287 cells) and of runs
29 to 31 (the partition, 33,331 cells), cell for cell, and the flat timing
and hand-off figures equal run 31's. The figures that ``--record`` wrote to
``runs/signoff.csv`` equal those that run 31's sign-off wrote. The final
DEFs' MD5 sums are ``894be8e8...`` (partition) and ``adf538c0...`` (top).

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
   SIGNOFF PASS fse_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS fse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Hand-off figures (``make handoff`` in this run)

   ==================================  ===========================  ===========================
   Figure                              fse_bank                     fse_top
   ==================================  ===========================  ===========================
   SLVT share                          3.28%, 1,093 of 33,331       10.37%, 8,018 of 77,287
   utilization, final layout           52.67%                       -
   clock trunk on its layers           97.76% of 4,984 um, M5-M6    97.86% of 6,324 um, M6-M7
   channels                            -                            6, each 10.008 um
   aged clock-to-output above fresh    8,136 of 8,136 late arcs     8,868 of 8,868 late arcs
   ==================================  ===========================  ===========================

The hand-off report shows one clock-to-output arc of each model; at SS the
partition's ``rq_line[20]`` reads 391.5 ps late in ``func_aged`` against
370.3 ps in ``func_fresh``, and the top's ``rsp_bytes[9]`` 808.0 ps against
765.2 ps.

Sign-off figures
----------------

.. table:: Worst slack in sign-off, setup / hold (ps), TNS 0 in every scene

   ===========  ======  ==================  ==================
   Mode         Corner  fse_bank            fse_top
   ===========  ======  ==================  ==================
   func_aged    SS      +88.0 / +25.2       +62.6 / +30.5
                TT      +164.7 / +15.1      +186.5 / +20.1
                FF      +215.4 / +7.4       +257.6 / +11.6
   func_fresh   SS      +101.7 / +25.2      +102.2 / +32.6
                TT      +174.3 / +17.4      +213.0 / +21.2
                FF      +215.7 / +10.2      +267.0 / +13.4
   shift_aged   SS      +5665.5 / +25.2     +5458.7 / +30.5
                TT      +5766.5 / +15.1     +5600.9 / +17.5
                FF      +5827.7 / +7.4      +5692.3 / +10.2
   shift_fresh  SS      +5686.2 / +25.2     +5500.0 / +32.6
                TT      +5780.5 / +17.4     +5630.4 / +21.2
                FF      +5830.5 / +10.2     +5702.2 / +13.4
   ===========  ======  ==================  ==================

.. table:: Other sign-off figures

   ====================================  ======================  ==========================
   Figure                                fse_bank                fse_top
   ====================================  ======================  ==========================
   static drop VDD / VSS (share)         0.611% / 0.611% (0.7)   1.099% / 1.108% (1.3)
   port register skew, worst (50 ps)     6.8 ps                  9.8 ps (SS, func_aged)
   clock slew at registers, TT (60 ps)   35.3 ps                 39.7 ps
   power on the workload, TT             15.25 mW                175.2 mW (122.0 in partitions)
   cells at synthesis                    21,239                  30,196
   cells on the final layout             33,331                  77,287
   die                                   127.656 x 95.580 um     570.888 x 295.380 um
   die area                              12,201 um2              168,629 um2
   DRC on the deck's 258 rules           0                       0
   LVS                                   clean                   clean
   line / branch coverage                98.92% / 98.55%         99.41% / 99.21%
   mutants caught                        28 of 30                29 of 30
   control mutants caught                20 of 20                20 of 20
   bench throughput run                  1.0 lines a cycle       1.0 lines a cycle
   ====================================  ======================  ==========================

The port registers, 89.4 ps apart from their mean in run 30, now lie within
9.8 ps of it. The top's static drop reads 1.099% on VDD and 1.108% on VSS,
above run 30's 1.028% and 0.965%, at repair buffers beside the keep-out
(365.7, 190.9), within the 1.3% share. The top's congestion report lists 196
gcells over capacity after global routing and its repair (84 of them within
50 um of the keep-out, counted on the same layout in run 31), and detailed
routing ended with no violation.

Release runs
------------

``signoff run --release`` ran at each level on the build of ``make
signoff``, in the same clone at commit ``3a1205e``, with ``--out
build/release/NAME`` and twelve jobs: the partition from 14:13 to 14:23 UTC
and the top from 14:23 to 14:59 UTC. Both compared their figures with
``runs/signoff.csv`` (check ``record``, 15 of 15 at each level), and the
top judged its goals (1.0 lines a cycle) and levels under the release bars.

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS fse_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS fse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.1 is therefore commit ``3a1205e`` (the design files of
``a687cc6``), signed off at both levels by this run.
