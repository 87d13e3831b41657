.. ===========================================================================
.. 30_signoff.rst : the top's grid mended, then make signoff from a clean clone
.. ===========================================================================

=================================================
Run 30: the top's grid, and make signoff again
=================================================

Run 29 left one check of the top failing, its static IR drop (1.73% on
``VDD`` and 1.69% on ``VSS`` against its 1.3% share). This run finds the
cause, mends the top's grid, and builds and signs off both levels with one
``make signoff`` from a clean clone. The partition passes; the top now
passes its static drop and fails one other check, the skew of its port
registers, which run 31 takes up.

The top's static drop
---------------------

The supply voltages of run 29's drop analysis, binned by position, show the
cause. Along the whole 10 um strip of spine under the upper partitions the
cells were 4 to 12 mV down, against 2 to 6 mV in the rest of the spine, and
worst beside the keep-out, where the cells stand densest. The M6 straps of
the spine stood at 97.7, 119.3, 140.9, 162.5 and 189.5 um (``VDD``). Over
the partitions the straps keep the partitions' pitch from the die's origin,
and the first strap below the upper row sat a full pitch (10.3 um) below
its edge, while the lower row's last strap sat 2.1 um above its own. The
strip under the upper row was thus fed from one side only, and the gap
above 162.5 um was 27 um wide.

The grid now puts an edge pair about 2 um off each row of partitions, the
upper the mirror of the lower, and spreads the spine's straps evenly
between them at no more than twice the pitch: six pairs at 97.713,
117.627, 137.541, 157.455, 177.369 and 197.283 um (19.914 um apart), one
pair more than before. Over the partitions nothing moved.

On a trial layout in the working folder (the same layout as this run's,
which repeats it exactly at eight threads), ``signoff run --only ir`` gave:

.. code-block:: text

   pass drop/VDD: 0.99271 % (at most 1.3), 6.95 mV at clkbuf_leaf_9__11057_ (537.516, 108.81)
   pass drop/VSS: 0.95186 % (at most 1.3), 6.66 mV at load_slew94262 (365.688, 191.16)

The extra pair did not cost routing: detailed routing ended with no
violation, and the top's global route ends with 243 gcells over capacity
after repair (669 in run 29), 147 of them within 50 um of the keep-out. The
trial of run 29, which added a second strap to each edge band, had left 658
detailed-routing violations. The two rows of ``signoff/pending`` were
removed, and no row is listed now.

``make signoff``
----------------

``make signoff`` now runs in three phases: synthesis and the partition's
back end; then the partition's sign-off (six jobs) beside the top's layout
and the project's checks (eight threads); then the top's sign-off alone
(twelve jobs). It ran once as one command on a clean clone of ``3b16e31``,
with an empty build folder and an empty home, from 03:56 to 06:28 UTC.

.. table:: Steps of ``make signoff`` (wall time)

   ===========================  ============  ====================================
   Step                         Time (s)      Phase
   ===========================  ============  ====================================
   synth                        69            1
   bank-views                   291           1
   bank-final-image             7             1
   signoff-fse_bank             3,199         2, beside the steps below
   top-finish                   739           2
   top-final-check              73            2
   top-floorplan-check-test     254, FAIL     2
   handoff                      982           2
   handoff-test                 523           2
   flat-timing                  170           2
   flat-timing-test             135           2
   scan-flush                   32            2
   scan-flush-test              65            2
   reset-x                      8             2
   reset-x-test                 29            2
   signoff-fse_top              5,581, FAIL   3
   ===========================  ============  ====================================

Two steps failed:

- ``top-floorplan-check-test``: one of its 19 cases, the cut of one branch of
  the scan enable tree, named a buffer (``scan_en_tree_1_8``) that the new
  placement numbers otherwise, so the case changed nothing and the test
  failed on it. The case now cuts the first branch of the tree's second
  level by pattern (``8e6c2f9``, pulled into the clone, which changes no
  input of a built step), and the step, run again in the clone on the same
  layout, caught all 19 broken layouts.
- ``signoff-fse_top``: see below.

The partition's layout is the same as run 29's, cell for cell (33,331
cells), and its figures are the same.

.. table:: Final layouts

   ========================================  ====================  ====================
   Figure                                    fse_bank              fse_top
   ========================================  ====================  ====================
   utilization, final layout                 52.67%                -
   cells at synthesis                        21,240                30,204
   cells on the final layout                 33,331                76,340
   SLVT share (hand-off report)              3.28%, 1,093 cells    10.15%, 7,752 cells
   clock trunk on its layers (hand-off)      97.76% of 4,984 um    97.97% of 6,291 um
   channels                                  -                     6, each 10.008 um
   global route, gcells over capacity        -                     243
   after repair
   detailed route violations                 0                     0
   ========================================  ====================  ====================

.. code-block:: text

   FLOORPLAN TARGETS PASS: 20 checks on build/flow/fse_top/final.def
   FLOORPLAN CHECK TEST PASS: 19 broken layouts caught          (after 8e6c2f9)
   HAND-OFF PASS: 8 figures
   HAND-OFF TEST PASS: 9 broken layouts and models, a missing layout and missing models caught
   flat func_aged SS: setup +46.1 ps TNS 0.0, hold +23.6 ps TNS 0.0; hold inside +25.2, into +84.2, out of +116.8, top +23.6 ps
   flat func_aged FF: setup +241.0 ps TNS 0.0, hold +6.0 ps TNS 0.0; hold inside +9.8, into +39.4, out of +47.7, top +6.0 ps
   flat func_fresh SS: setup +87.2 ps TNS 0.0, hold +25.2 ps TNS 0.0; hold inside +25.2, into +96.7, out of +129.4, top +35.0 ps
   flat func_fresh FF: setup +250.7 ps TNS 0.0, hold +12.1 ps TNS 0.0; hold inside +12.1, into +44.0, out of +52.2, top +14.5 ps
   FLAT TIMING TEST PASS: unchanged inputs pass, 5 broken inputs fail for their reason
   SCAN FLUSH PASS: 4 chains (fse_bank), 36 chains (fse_top)

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fse_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL fse_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   fail port_skew/func_aged/SS/clk: 0.089444 ns (at most 0.05), u_tracker.l2_req_line[1]$_DFF_P_/CLK at 0.5815, mean 0.4921; 8 of 3034 port registers over
   fail port_skew/func_aged/TT/clk: 0.060215 ns (at most 0.05), 7 of 3034 port registers over
   fail port_skew/func_fresh/SS/clk: 0.087199 ns (at most 0.05), 8 of 3034 port registers over
   fail port_skew/func_fresh/TT/clk: 0.05883 ns (at most 0.05), 7 of 3034 port registers over
   pass drop/VDD: 1.028 % (at most 1.3), 7.2 mV at clkbuf_leaf_9__11057_ (537.516, 108.81)
   pass drop/VSS: 0.96543 % (at most 1.3), 6.76 mV at load_slew94262 (365.688, 191.16)

The top's run passed every other check: lock, size, structure, design,
placement, crossings, equivalence, rtl, bench (1.0 lines a cycle), coverage
(99.41% lines, 99.21% branches), gate-level runs, grid, macros, parasitics,
electrical, slack, corners, power (176.0 mW on the workload, 122.0 mW of it
in the eight partitions), LVS, ``ir``, mutants (29 of 30, 20 of 20), routing,
exceptions, constraints, SDC, DRC (0 on the 348 windows drawn; 371,782
markers in 13 rules that stock blocks break, not judged), levels and goals.
Its drop on ``VDD`` reads 1.028% here against 0.993% in the ``--only ir``
run of the same layout.

.. table:: Worst slack in sign-off, setup / hold (ps), TNS 0 in every scene

   ===========  ======  ==================  ==================
   Mode         Corner  fse_bank            fse_top
   ===========  ======  ==================  ==================
   func_aged    SS      +88.0 / +25.2       +43.8 / +32.2
                TT      +164.7 / +15.1      +165.8 / +16.9
                FF      +215.4 / +7.4       +236.2 / +8.7
   func_fresh   SS      +101.7 / +25.2      +84.8 / +34.7
                TT      +174.3 / +17.4      +193.6 / +22.1
                FF      +215.7 / +10.2      +246.3 / +13.4
   shift_aged   SS      +5665.5 / +25.2     +5470.1 / +28.3
                TT      +5766.5 / +15.1     +5609.2 / +14.3
                FF      +5827.7 / +7.4      +5695.6 / +7.2
   shift_fresh  SS      +5686.2 / +25.2     +5513.1 / +34.7
                TT      +5780.5 / +17.4     +5639.0 / +22.1
                FF      +5830.5 / +10.2     +5706.2 / +13.4
   ===========  ======  ==================  ==================

The port skew miss comes from the tree, not from the grid. Since run 29 the
tree stage added wire buffers after the tree was built
(``repair_clock_nets`` at 80 um: 18 buffers in 12 nets here), and these
stand outside the tree's balance. The failing register's clock passes five
of them, one a ``BUFx3`` of 52 ps just before its leaf buffer, and came 89
ps after the port registers' mean at SS. In run 29 the same step happened
to leave every port register within 50 ps. Run 31 takes it up.

Both runs' ``--record`` wrote ``runs/signoff.csv`` in the clone; the
partition's figures are unchanged. The file was written again by run 31 and
is committed from run 32.
