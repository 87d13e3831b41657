.. ===========================================================================
.. 34_sram_clock_spacing.rst : SRAM clock nets at double spacing, make signoff
.. ===========================================================================

=========================================================
Run 34: the partition's SRAM clock nets at double spacing
=========================================================

Run 33 showed the design's worst clock transition, 65.4 ps at SS against
the grade's 70 ps, on the input of the buffer beside each partition's SRAM
clock pin. The SRAM hangs on two buffers of its own, added after the tree
is built, and their nets had the default width and spacing. The long one,
about 118 um from the buffer beside the clock port, runs beside data wires,
and with every coupling capacitance counted 1.5 times it reached 75.4 ps.
Both nets now take the non-default rule of the tree's root net (double
spacing), commit ``6c08518``.

``make signoff`` then ran once as one command on a clean clone of commit
``f3bb9d2``, with an empty build folder, an empty home and eight threads a
layout step, from 20:32 to 21:47 UTC (74 min 29 s). Both levels ended in
SIGNOFF PASS and all twelve steps of the project's checks passed. The
partition's final DEF has the MD5 sum of the trial layout
(``34d4522c...``); the top's is ``37f0d545...``.

.. code-block:: text

   SIGNOFF PASS fse_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS fse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLOORPLAN TARGETS PASS: 20 checks on build/flow/fse_top/final.def
   HAND-OFF PASS: 8 figures
   FLAT TIMING TEST PASS: unchanged inputs pass, 5 broken inputs fail for their reason
   SCAN FLUSH PASS: 4 chains (fse_bank), 36 chains (fse_top)
   RESET X PASS: fse_bank and fse_top, both reset lengths
   flat func_aged SS: setup +54.7 ps TNS 0.0, hold +24.2 ps TNS 0.0; hold inside +25.2, into +132.1, out of +154.1, top +24.2 ps
   flat func_aged FF: setup +242.5 ps TNS 0.0, hold +8.6 ps TNS 0.0; hold inside +8.8, into +54.9, out of +73.0, top +8.6 ps
   flat func_fresh SS: setup +95.8 ps TNS 0.0, hold +25.2 ps TNS 0.0; hold inside +25.2, into +141.6, out of +162.9, top +38.1 ps
   flat func_fresh FF: setup +251.8 ps TNS 0.0, hold +11.2 ps TNS 0.0; hold inside +11.2, into +58.7, out of +76.4, top +14.1 ps
   clock transition func_aged SS: top 58.0 ps, partitions 55.0 ps at u_bank4/u_sram_u_ram_clk_buffer_1/A; 0 of 64177 pins over 70 ps
   clock transition func_aged FF: top 49.2 ps, partitions 50.3 ps at u_bank4/u_sram_u_ram_clk_buffer_1/A; 0 of 64177 pins over 70 ps

``signoff run --release`` then ran at each level on this build, in the same
clone at commit ``1dd4135`` (the design files of ``f3bb9d2`` and the
figures that this run's ``--record`` wrote to ``runs/signoff.csv``), each
with its own output folder and twelve jobs: the partition from 21:47 to
22:01 UTC and the top from 22:01 to 22:45 UTC. Both compared their figures
with ``runs/signoff.csv`` (15 of 15 at each level).

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS fse_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS fse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off figures
----------------

.. table:: Worst slack in sign-off, setup / hold (ps), TNS 0 in every scene

   ===========  ======  ==================  ==================
   Mode         Corner  fse_bank            fse_top
   ===========  ======  ==================  ==================
   func_aged    SS      +87.1 / +25.2       +66.4 / +11.4
                TT      +164.7 / +16.5      +193.0 / +11.2
                FF      +215.4 / +8.7       +246.0 / +3.0
   func_fresh   SS      +101.2 / +25.2      +114.7 / +34.5
                TT      +173.8 / +17.4      +216.7 / +22.6
                FF      +215.4 / +11.0      +254.6 / +11.5
   shift_aged   SS      +5677.8 / +25.2     +5469.1 / +7.4
                TT      +5773.9 / +16.5     +5632.6 / +8.5
                FF      +5829.1 / +8.7      +5718.6 / +1.4
   shift_fresh  SS      +5697.5 / +25.2     +5515.1 / +32.2
                TT      +5787.9 / +17.4     +5661.8 / +22.6
                FF      +5832.2 / +11.0     +5727.9 / +10.5
   ===========  ======  ==================  ==================

The table below sets this run's figures beside run 33's, which are those of
release 1.1.

.. table:: Run 33 against run 34

   ====================================  ======================  ======================
   Figure                                Run 33                  Run 34
   ====================================  ======================  ======================
   partition setup / hold (ps)           +88.0 / +7.4            +87.1 / +8.7
   top setup / hold (ps)                 +62.6 / +10.2           +66.4 / +1.4
   flat setup at SS / hold at FF (ps)    +46.6 / +9.8            +54.7 / +8.6
   clock transition, flat at SS (ps)     65.4                    58.0
   same with coupling 1.5 times (ps)     75.4                    61.5
   port register skew, top (ps)          9.8                     22.7
   clock slew at registers, TT (ps)      35.3 / 39.7             35.1 / 49.9
   static drop, top VDD / VSS            1.099% / 1.108%         1.072% / 1.088%
   static drop, partition                0.611% / 0.611%         0.611% / 0.611%
   power, partition / top (mW)           15.25 / 175.2           15.24 / 175.1
   SLVT share, partition / top           3.28% / 10.37%          3.28% / 8.45%
   cells, partition / top (final)        33,331 / 77,287         33,317 / 76,853
   partition utilization                 52.67%                  52.66%
   trunk on its layers, partition / top  97.76% / 97.86%         97.82% / 98.49%
   top gcells over capacity, groute      196                     181
   DRC / LVS                             0 / clean               0 / clean
   ====================================  ======================  ======================

The top was rebuilt against the partition's new timing views, and its
tree came out differently. Its worst hold at sign-off is now +1.4 ps, on
the input port ``sd_data[300]`` to ``u_intake.g_beat[1].beat[300]`` at FF
in ``shift_aged`` (+3.0 ps in ``func_aged``), against +10.2 ps in run 33,
and its port registers lie within 22.7 ps of their mean (50 ps allowed).
Both pass, with less margin than before. The top's own paths in flat
timing hold by +8.6 ps at FF.

The +1.4 ps is sign-off's own figure: its hold report of ``shift_aged`` at
FF (``timing/shift_aged/FF/hold.rpt``, 0.001438 ns) times that path with
the register's clock through ``u_intake.g_beat[1].u_gate.u_icg/GCLK``.
Sign-off does time registers behind clock gates in the shift modes, since
its run-time copies of the kit's sequential Liberty files drop the
condition ``(ENA) + (!ENA * SE)`` from the gates' clock arc, which would
leave those registers unclocked in OpenSTA with ``scan_en`` held at 1. This
was read again on a rebuild of these layouts in run 36. What this record
left out is the layout's own timer, which read the same layout 1.4 ps short
of hold at FF in ``func_aged`` and 2.9 ps short in ``shift_aged``, on the
intake's inputs ``sd_data[289]`` and ``sd_data[300]``. Its finish stage
then reported the shift scene but failed on no scene, so both misses went
unnoticed; the two timers differ by about 4 ps there in the port budgets'
reference register and extraction. The finish now fails on every scene,
and a hold stage repairs such misses first (run 36).

Crosstalk bounds
----------------

``make flat-timing-coupling`` on this run's layouts, and ``FLAT_COUPLING=2.0``
at SS by hand:

.. table:: Flat timing with scaled coupling, func_aged

   ======  ======  =====================  =========  ======================
   Corner  Factor  Setup (ps)             Hold (ps)  Clock transition (ps)
   ======  ======  =====================  =========  ======================
   SS      1.5     +43.5                  +25.2      61.5
   SS      2.0     -26.2 (TNS -83.6)      +25.2      67.5
   FF      0.0     +255.5                 +6.2       44.9
   ======  ======  =====================  =========  ======================

Both bounds that ``make flat-timing-coupling`` runs now pass. With every
coupling capacitance counted twice at once, setup misses on the spine's
buses into and out of the partitions (into ``u_bank4`` by 26.2 ps, out of
the partitions by 11.6 ps), and every clock pin stays under 70 ps.

Not run
-------

No crosstalk delay or noise analysis with switching windows was made; the
open timer has none. The figures above bound it.
