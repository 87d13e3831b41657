.. ===========================================================================
.. 29_reclose.rst : release 1.1 rebuilt and signed off by make signoff
.. ===========================================================================

=====================================================
Run 29: release 1.1 from a clean checkout
=====================================================

The RTL was frozen again at commit ``258b6bc`` with combined boundary lines
and a fourth grant buffer (run 28). The partition's outline was sized from
that netlist for 53% on the final layout, 127.656 x 95.580 um, and the top's
outline followed, 570.888 x 295.380 um. A trial build of both levels in the
working folder found two faults before this run, described below.

``make signoff`` then ran once as one command on a clean clone of commit
``4d9d4e0``, with an empty build folder, an empty home and eight threads a
step. Two sets of commits that change no input of a built step were pulled
into the clone while it ran: the test cases of the floorplan checks for the
new outline (``6fd03b0``), before ``top-floorplan-check-test``, and the
documents, the protocol models and a bench test (``1c6ac61``), before
``handoff-test``. The sign-off runs therefore used the bench of ``1c6ac61``.

Faults found on the trial layouts
---------------------------------

The top's slew ECO stopped with two pins over their limit. Both were clock
pins: the tree builder had left two leaf nets of 107 um from a buffer to one
far sink, and the ECO's buffer, placed at the sink, still had the whole wire
before its own input. Placed halfway along the wire, the buffer met the
limit, but it delayed its subtree and left hold at -3.8 ps at FF on the
route's parasitics. The tree stage now buffers clock wires over 80 um before
hold is repaired (17 buffers in 12 nets), and the ECO's buffers sit halfway
between driver and loads. Hold at FF after the ECO came back to +9.7 ps.

The floorplan checks' tests broke on the new outline: the shrunk-core case
removed rows in the middle of the partition, which left its core unchanged,
and six cases of the top named coordinates of the old keep-out and columns.
They were moved to the new outline and each fails again for its reason.

``make signoff``
----------------

It began at 23:04 UTC. Every step up to and including the partition's
sign-off passed. The top's sign-off step was stopped at 02:45 UTC, at the
end of the session, after 98 minutes and 22 of its checks.

.. table:: Steps of ``make signoff`` (wall time)

   ===========================  ==========
   Step                         Time (s)
   ===========================  ==========
   synth                        81
   bank-views                   435
   bank-final-image             9
   top-finish                   942
   top-final-check              82
   top-floorplan-check-test     287
   handoff                      1,186
   handoff-test                 719
   flat-timing                  193
   flat-timing-test             139
   scan-flush                   34
   scan-flush-test              68
   reset-x                      8
   reset-x-test                 25
   signoff-fse_bank             2,763
   signoff-fse_top              stopped
   ===========================  ==========

The hand-off views now take about 20 minutes and their test 12, against 3
in run 27, because each aged model is written from derated Liberty copies
in a session of its own and checked against sign-off's arrivals. The
landing checks ran beside this run, which slowed both.

.. table:: Final layouts

   ========================================  ====================  ====================
   Figure                                    fse_bank              fse_top
   ========================================  ====================  ====================
   utilization, final layout                 52.67%                -
   cells at synthesis                        21,240                30,204
   SLVT share (hand-off report)              3.28%, 1,093 cells    12.14%, 9,383 cells
   clock trunk on its layers (hand-off)      97.76% of 4,984 um    97.62% of 6,107 um
   channels                                  -                     6, each 10.008 um
   global route, gcells over capacity        -                     669 after repair
   after repair
   detailed route violations                 0                     0
   ========================================  ====================  ====================

.. code-block:: text

   FLOORPLAN TARGETS PASS: 20 checks on build/flow/fse_top/final.def
   FLOORPLAN CHECK TEST PASS: 19 broken layouts caught
   HAND-OFF PASS: 8 figures
   HAND-OFF TEST PASS: 9 broken layouts and models, a missing layout and missing models caught
   flat func_aged SS: setup +39.7 ps TNS 0.0, hold +25.2 ps TNS 0.0; hold inside +25.2, into +82.3, out of +164.8, top +25.6 ps
   flat func_aged FF: setup +240.2 ps TNS 0.0, hold +9.7 ps TNS 0.0; hold inside +9.8, into +30.9, out of +80.3, top +9.7 ps
   flat func_fresh SS: setup +82.2 ps TNS 0.0, hold +25.2 ps TNS 0.0; hold inside +25.2, into +94.8, out of +183.7, top +30.7 ps
   flat func_fresh FF: setup +251.0 ps TNS 0.0, hold +12.1 ps TNS 0.0; hold inside +12.1, into +35.6, out of +84.1, top +12.4 ps
   FLAT TIMING TEST PASS: unchanged inputs pass, 5 broken inputs fail for their reason

Flat hold at FF in ``func_aged`` on the top's own paths rose from +3.6 ps
(run 27) to +9.7 ps.

The top's global route ends with 669 gcells over capacity after repair,
against 149 in run 27. Three in four lie within 50 um of the keep-out, where
the spine's buses pass beside it, and the top now holds about 6,800 cells
more than in run 27. Detailed routing clears them, as before.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fse_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   fse_top: 21 checks passed, FAIL ir, stopped before drc and the checks after it
   fail drop/VDD: 1.726 % (at most 1.3), 12.1 mV at load_slew103330 (365.688, 197.91)
   fail drop/VSS: 1.6911 % (at most 1.3), 11.8 mV at load_slew103330 (365.688, 198.18)

The partition's figures are the worst of its slack check's items; the top's
are read from the first path of its ``setup.rpt`` and ``hold.rpt`` in each
scene, since its run was stopped before it wrote ``report.json``.

.. table:: Worst slack in sign-off, setup / hold (ps), TNS 0 in every scene

   ===========  ======  ==================  ==================
   Mode         Corner  fse_bank            fse_top
   ===========  ======  ==================  ==================
   func_aged    SS      +88.0 / +25.2       +33.9 / +25.8
                TT      +164.7 / +15.1      +162.6 / +16.9
                FF      +215.4 / +7.4       +236.7 / +9.4
   func_fresh   SS      +101.7 / +25.2      +76.3 / +30.8
                TT      +174.3 / +17.4      +192.1 / +21.2
                FF      +215.7 / +10.2      +247.4 / +12.0
   shift_aged   SS      +5665.5 / +25.2     +5441.9 / +25.8
                TT      +5766.5 / +15.1     +5604.3 / +16.9
                FF      +5827.7 / +7.4      +5695.7 / +9.4
   shift_fresh  SS      +5686.2 / +25.2     +5496.4 / +30.8
                TT      +5780.5 / +17.4     +5637.5 / +21.2
                FF      +5830.5 / +10.2     +5707.0 / +12.0
   ===========  ======  ==================  ==================

The top's static drop fails. Its worst cells lie in the 10 um of the spine
below the upper partitions, most of them between x = 300 and 380 um, east of
the keep-out: of 2,296 supply nodes more than 1% down on VDD, 1,484 lie in
x = 320 to 380 um and y = 190 to 200 um. The partitions' own nodes are at
most 4.6 mV down. The top's own power grew with the aligner's second path,
and the spine's M6 straps, counted from the die's origin, moved against the
spine's edges with the taller partitions, so the gap below the upper edge
band grew from 20.5 to 27.0 um. A trial grid with a second M6 strap in each
edge band, counted from the spine's edges, was built on the working folder's
layout: its detailed route ended with 658 violations, because the spine
already routes with 669 gcells over capacity, and it was not adopted. The
miss is listed in ``signoff/pending``; the cause is not yet settled.

The top's run had passed lock, size, structure, placement, design,
crossings, equivalence, rtl, grid, bench, coverage, macros, parasitics,
electrical, slack, corners, power, gate-level runs, LVS, routing and
mutants (29 of 30, 20 of 20; survivor 22, an equivalent mutant: it lets the
unblock write of one entry's held flag act in the cycle after the entry is
filled, when the flag is always clear), and failed ``ir``, when it was stopped. DRC and the checks after
it had not reported and count as not passed. The release runs (``signoff run
--release``) were not made.


``runs/signoff.csv`` holds the partition's figures of this run, which its
``--record`` wrote, and still the top's figures of run 27, since the top's
run did not finish.
