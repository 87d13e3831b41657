.. ===========================================================================
.. 24_reclose.rst : both levels rebuilt on the changed RTL and signed off
.. ===========================================================================

==========================================
Run 24: both levels rebuilt and signed off
==========================================

Both levels were rebuilt from synthesis to GDS on the RTL of runs 20 and 23
(order rule, younger copies, partition chain stage registers) with the top's
grid of run 22, through the top's ECO stage, in a clean build folder on eight
cores: the partition in about 7 minutes and the top in about 10. The
project's checks then ran on the final layouts, and each level's whole
sign-off with ``--record``.

First rebuild
-------------

The first rebuild let the partition's floorplan size the outline from the
grown netlist, as it had before the freeze: 126.198 x 94.500 um, which grew
the top to 565.110 x 293.220 um and broke both locked die-area goals. The
outline is now held at its frozen size (``frozen_die`` in the partition's
settings). The partition's wider netlist then sits at 54.51% placed and
57.92% on the final layout against the 53% target, a miss that
``signoff/pending`` lists. The same rebuild showed that the partition's new
input ``wo_open`` had no input delay, which sign-off's crossing check caught
as 32 unlisted crossings; it now has the budget of every other partition
input. The floorplan check failed to find the RTL's stage registers, whose
escaped names it looked up as text, and the scan flush could not read the
new chain report; both were corrected and the top rebuilt from placement,
which reproduced the same final DEF.

Flow figures
------------

.. table:: Final layouts (flow's own timing on extracted routes)

   ========  ================  =============  ===========  =====  =======
   Level     Setup at SS (ps)  Hold at FF     Trunk        SLVT   Cells
   ========  ================  =============  ===========  =====  =======
   fse_bank  +64.4             +9.0           97.7% M5-M6  2.7%   31,261
   fse_top   +42.7             +9.4           98.5% M6-M7  9.3%   67,732
   ========  ================  =============  ===========  =====  =======

The top's global route ended with 197 gcell edges over capacity after repair,
and detailed routing with no violation. The ECO stage found no pin within 5%
of its slew limit.

Project checks
--------------

.. code-block:: text

   HAND-OFF OPEN: 1 of 6 figures missed and listed in signoff/pending, the rest pass
   FLOORPLAN TARGETS PASS: 20 checks on build/flow/fse_top/final.def
   FLOORPLAN CHECK TEST PASS: 19 broken layouts caught
   SCAN FLUSH PASS: 4 chains
   SCAN FLUSH PASS: 36 chains
   RESET X PASS: fse_bank, cycles c+2 to c+71
   RESET X PASS: fse_top, cycles c+8 to c+72
   FLAT TIMING TEST PASS: unchanged inputs pass, 5 broken inputs fail for their reason
   HAND-OFF TEST PASS: 7 broken layouts and a missing one caught
   flat func_aged SS: setup +46.0 ps TNS 0.0, hold +21.5 ps TNS 0.0
   flat func_aged FF: setup +253.3 ps TNS 0.0, hold +3.6 ps TNS 0.0; hold inside +9.0, into +51.4, out of +65.6
   flat func_fresh SS: setup +86.7 ps TNS 0.0, hold +28.8 ps TNS 0.0
   flat func_fresh FF: setup +259.7 ps TNS 0.0, hold +9.9 ps TNS 0.0

Flat hold at FF in ``func_aged`` is +3.6 ps on a path of the top's own, thin
but positive; the partition's own hold there is +9.0 ps.

Sign-off
--------

``signoff run signoff/fse_bank.toml -j 6 --record`` ran whole on the
partition in 33 minutes, and ``signoff run signoff/fse_top.toml -j 10
--record`` on the top after it, in 76 minutes, both in the working copy. The
design files were those of commit ``de77187``; the later commits before the
runs changed documents, the pending rows and the Makefile's sign-off
command. Both runs wrote their figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1661 s
   PASS  mutants      2 of 2 items passed, 1814 s
   PASS  exceptions   3 of 3 items passed, 1925 s
   PASS  clocks       20 of 20 items passed, 1926 s
   PASS  constrained  33 of 33 items passed, 1926 s
   PASS  sdc          42 of 42 items passed, 1929 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS fse_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1318 s
   PASS  ir           2 of 2 items passed, 1814 s
   PASS  routing      5 of 5 items passed, 2644 s
   PASS  exceptions   3 of 3 items passed, 2717 s
   PASS  clocks       20 of 20 items passed, 2719 s
   PASS  constrained  33 of 33 items passed, 2720 s
   PASS  sdc          43 of 43 items passed, 2728 s
   PASS  mutants      2 of 2 items passed, 3547 s
   PASS  drc          3 of 3 items passed, 4566 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN fse_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The partition passes every check. The top passes every check but the
throughput goal, which stands open in ``signoff/pending`` with 0.948 lines a
cycle (run 23). Its static drop is 0.80% on VDD and 0.87% on VSS, fed at 330
and 450 bump points, against 2.70% and 2.28% in run 19. Its ``equiv`` and
``rtl`` checks pass, so the three rows that the partitions' retiming flops
had needed are gone. DRC found no violation of a rule that stock blocks keep,
with 18,552 and 315,084 markers of the rules that they break left unjudged
as sign-off reports; the top's count was 189,567 in run 19, before the
denser M8 and M9 and their vias.

.. table:: Partition slack in sign-off, in ps (setup / hold at each corner)

   ============  ========  ========  ========  ========  ========  ========
   Mode          SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
   ============  ========  ========  ========  ========  ========  ========
   func_aged     +79.4     +32.0     +182.0    +19.2     +231.9    +8.5
   func_fresh    +118.6    +36.6     +191.4    +22.7     +231.5    +10.2
   shift_aged    +5686.3   +32.0     +5783.4   +19.2     +5830.3   +8.5
   shift_fresh   +5704.8   +36.6     +5796.0   +22.7     +5833.7   +10.2
   ============  ========  ========  ========  ========  ========  ========

.. table:: Top slack in sign-off, in ps (setup / hold at each corner)

   ============  ========  ========  ========  ========  ========  ========
   Mode          SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
   ============  ========  ========  ========  ========  ========  ========
   func_aged     +44.9     +23.2     +168.7    +18.0     +247.5    +9.1
   func_fresh    +79.7     +30.3     +193.0    +19.6     +255.6    +12.4
   shift_aged    +5471.3   +23.2     +5631.7   +18.0     +5728.0   +7.5
   shift_fresh   +5514.0   +30.3     +5661.5   +19.6     +5736.7   +12.4
   ============  ========  ========  ========  ========  ========  ========

The top is timed by the partition's Liberty views. Power on the workload is
14.69 mW for the partition and 160.8 mW for the top, whose eight partitions
count with the partition's own figure. Coverage is 98.9% of lines and 98.6%
of branches in the partition and 99.3% and 99.1% at the top; mutants caught
are 27 of 30 and 19 of 20 in the partition, 27 of 30 and 18 of 20 at the top.

Not done in this run: ``make signoff`` as one command from a clean checkout.
The levels were built by its steps in a clean build folder of a separate
checkout at the same commits, and the checks and sign-offs were run on them.


Landing checks
--------------

``make ci`` now runs the function checks and the layout checks in two lanes
side by side, at eight and four threads, and each sign-off run of the
function lane keeps a folder of its own. On a clean clone of commit
``b3c028e`` with an empty home, ``.ci/run`` ended with 9 passed and 0 failed
in 16 minutes, against 25 minutes 20 seconds for the one lane at commit
``2dc75c5``.
