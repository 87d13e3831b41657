.. ===========================================================================
.. 33_rebuild.rst : make signoff of release 1.1 again on a new build machine
.. ===========================================================================

==========================================================
Run 33: make signoff of release 1.1 on a new build machine
==========================================================

The build machine of run 32 was replaced. ``make signoff`` ran once as one
command on a clean clone of commit ``209543c``, whose design files are those
of release 1.1 (commit ``3a1205e``), with an empty build folder, an empty
home and eight threads a layout step, from 17:32 to 18:47 UTC (75 min 27 s).
Both levels ended in SIGNOFF PASS and all twelve steps of the project's
checks passed. The final DEFs have the MD5 sums of run 32 (``894be8e8...``
for the partition and ``adf538c0...`` for the top), and every figure that
sign-off printed equals run 32's, so the flow repeats exactly on another
machine at the same thread count.

.. table:: Steps of ``make signoff`` (wall time)

   ===========================  ==========  ==========================
   Step                         Time (s)    Phase
   ===========================  ==========  ==========================
   synth                        30          1
   bank-views                   192         1
   bank-final-image             4           1
   signoff-fse_bank             1,642       2, beside the steps below
   top-finish                   452         2
   top-final-check              44          2
   top-floorplan-check-test     177         2
   handoff                      489         2
   handoff-test                 246         2
   flat-timing                  87          2
   flat-timing-test             50          2
   scan-flush                   15          2
   scan-flush-test              32          2
   reset-x                      5           2
   reset-x-test                 14          2
   signoff-fse_top              2,659       3
   ===========================  ==========  ==========================

.. code-block:: text

   SIGNOFF PASS fse_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS fse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_lines_per_cycle=1 synth_cells=30196 die_area_um2=1.6863e+05 core_area_um2=1.6863e+05
            cell_area_um2=13966 wire_length_um=2.3181e+06 power_mw=175.17 period_ns=1
            setup_slack_ns=0.062589 hold_slack_ns=0.010157 timed_endpoints=85320 exceptions=2

``signoff run --release`` then ran at each level on this build, in the same
clone at commit ``b20280b`` (the design files and ``runs/signoff.csv`` of
release 1.1, with this run's record and the clock transition check), each
with its own output folder and twelve jobs: the partition from 19:36 to
19:49 UTC and the top from 19:49 to 20:32 UTC.

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS fse_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS fse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Clock transition
----------------

Sign-off reads the clock transition at the registers' clock pins at TT
only (35.3 ps in the partition, 39.7 ps in the top, against its own 60 ps).
The grade limits every clock net to 70 ps at every corner. The flat timing
script now also reports the worst transition over every pin of both levels'
clock trees and fails above the grade's limit. Its test's clock net with
twenty times its capacitance fails on it (161.5 ps at a register's clock
pin) as well as on hold. Run on this run's layouts:

.. table:: Worst clock transition over both levels (ps)

   ===========  ======  ======  ======================================
   Mode         Corner  Top     Partitions
   ===========  ======  ======  ======================================
   func_aged    SS      59.6    65.4 (``u_bank4/u_sram_u_ram_clk_buffer_1/A``)
   func_aged    FF      47.3    60.1 (same pin)
   func_fresh   SS      59.6    65.4 (same pin)
   func_fresh   FF      47.3    60.1 (same pin)
   ===========  ======  ======  ======================================

No pin of the 64,157 is over 70 ps. The worst pin is the input of the
buffer beside the SRAM's clock pin, at the end of a net of about 118 um
from the buffer beside the partition's clock port. Its transition is set
mostly by the wire, so it changes little with the corner.

Crosstalk bounds
----------------

Neither sign-off nor the open timer computes crosstalk delay. As a bound,
the flat timing was run with every coupling capacitance of both levels'
parasitics counted 1.5 or 2 times at SS, for neighbours that switch against
the victim, and not at all at FF, for neighbours that switch with it
(``make flat-timing-coupling``, and ``FLAT_COUPLING=2.0`` by hand). Each
factor applies to every net at once, which no real switching pattern does.

.. table:: Flat timing of run 33's layouts with scaled coupling, func_aged

   ======  ======  =====================  =========  ======================
   Corner  Factor  Setup (ps)             Hold (ps)  Clock transition (ps)
   ======  ======  =====================  =========  ======================
   SS      1.0     +46.6                  +25.2      65.4
   SS      1.5     +37.6                  +25.2      75.4 (8 pins over 70)
   SS      2.0     -27.3 (TNS -31.7)      +25.2      86.0 (8 pins over 70)
   FF      0.0     +259.6                 +8.7       44.0
   ======  ======  =====================  =========  ======================

Hold stays positive with no coupling at all. The clock pins over 70 ps are
the inputs of the eight partitions' buffers beside their SRAM clock pins.
That net is about 118 um long and, unlike the tree's own nets, had default
spacing, since it is added after the tree is built. At factor 2 the setup
miss is on the grant data bus into ``u_bank4`` (``gnt_data[219]``). The
next change gives the SRAM's clock nets the tree's double spacing (run 34).

Surviving mutants
-----------------

The draws are those of run 32. Partition mutants 22 and 25 alter the
reset write of one entry's held flag (entry 24 is not reset, or entry 29
is set by every reset). Top mutant 22 lets the unblock write of entry 27's
held flag in bank 0 act in the cycle after the entry is filled. Its last
run (``+test=shared,deferred``) and the run ``+test=credits,order,entries``,
repeated from sign-off's build with the mutant on, pass. The flag is clear
whenever an entry is filled, because an entry leaves the waiting state only
with its flag clear and no other write sets it, so the mutant changes
nothing. A stronger hand-made mutant that never sets entry 27's flag in
bank 0 fails the ``entries`` test with three requests of a younger copy
ahead of the older. The README gives the partition's two in full.
