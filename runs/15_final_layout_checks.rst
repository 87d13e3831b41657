.. ===========================================================================
.. 15_final_layout_checks.rst : project checks on both final layouts
.. ===========================================================================

==============================================
Run 15: the project's checks on final layouts
==============================================

The project's own checks ran on the final layouts, the partition of run 14
and the top rebuilt with its stronger grid and slew ECO (run 17, commit
``e97c1cb``), through ``make handoff flat-timing scan-flush reset-x`` and the
four test targets that break each check. Every check passed on the final layouts, and
every test saw its check fail on each broken input. The same checks and
tests had passed on the layouts of run 14 before the grid change.

1 Hand-off report
=================

The report reads both final DEFs, in 30 seconds.

.. table:: Hand-off figures

   ========  ===================  ======================  ===================================  ======
   Level     Figure               Target                  Measured                             Result
   ========  ===================  ======================  ===================================  ======
   fse_bank  SLVT share           at most 32%             3.33% (966 of 28,971 cells)          pass
   fse_bank  utilization          53%, as a ceiling       52.73%                               pass
   fse_bank  trunk layers         at least 95% on M5-M6   96.76% of 3,742 um                   pass
   fse_top   SLVT share           at most 32%             7.38% (4,793 of 64,977 cells)        pass
   fse_top   channel width        at most 12 um           10.01 um, all six channels           pass
   fse_top   trunk layers         at least 95% on M6-M7   98.68% of 4,926 um                   pass
   ========  ===================  ======================  ===================================  ======

The test broke each figure once with a sed case (every cell renamed to SLVT
at each level, every logic cell doubled, trunk wires moved to M3 at each
level, a partition moved to open a 25 um channel, the NETS section cut) and
once with a missing layout. Each case failed on its own figure alone.

2 Flat timing
=============

Both levels' final netlists were linked flat, with each of the eight
partition copies annotated from the partition's own SPEF, one mode and
corner a session, in about 50 seconds each.

.. table:: Flat timing, worst slack in ps (every TNS is 0)

   ==========  ======  =======  =========  ======  ======  =======  ==========
   Mode        Corner  Setup    Hold       Hold    Hold    Hold     Hold
                                (all)      inside  into    out of   top only
   ==========  ======  =======  =========  ======  ======  =======  ==========
   func_aged   SS      +47.3    +29.9      +34.4   +113.1  +132.4   +29.9
   func_aged   FF      +253.1   +6.8       +9.8    +58.6   +56.2    +6.8
   func_fresh  SS      +83.1    +34.4      +34.4   +122.3  +141.3   +37.9
   func_fresh  FF      +260.7   +11.6      +12.2   +62.3   +59.5    +11.6
   ==========  ======  =======  =========  ======  ======  =======  ==========

The worst flat hold at FF in ``func_aged`` is +6.8 ps, on a scan input
among the top's own registers (``u_tracker.written_bank[2]`` to
``u_tracker.owned_count[42]``), the same figure as the top's own timing.
Inside a partition the worst is +9.8 ps and across the partition pins
+56.2 ps, so the tree's balance against the partitions' insertion delay
leaves no hold exposure at the partition pins. The test failed the script on
a missing SPEF, an unlinked cell, one partition copy's SPEF cut short, an
empty SDC, and a capture clock net's capacitance scaled by 20 (hold
-89.4 ps).

3 Scan flush and reset
======================

The flush shifts a 0011 pattern with one marker through every chain in
shift mode, with the kit's cell models at zero delay, and checks each
chain's length, polarity, scan-out sequence and final flop values.

.. table:: Scan chains in the gate-level flush

   =========  ======  ========================  ============  ==========
   Level      Chains  Length                    Simulation    Result
   =========  ======  ========================  ============  ==========
   fse_bank   4       1,296 flops each          4 s           pass
   fse_top    32      1,298 (a partition chain  7 s           pass
                      and two retiming flops)
   fse_top    4       1,306 to 1,307            (same run)    pass
   =========  ======  ========================  ============  ==========

The reset check starts both netlists from unknown flops and SRAM words and
requires every control output to be known and idle after reset: at the top
from the eighth cycle after a one-cycle pulse and after a 16-cycle hold, at
the partition from the second cycle after 7 and 16 cycles of reset. Both
levels passed. Data outputs are judged only while their valid is high,
which idle inputs never raise. The tests cut one partition chain, crossed two
of the top's chains and swapped two flops in one (each named), and took the
reset from a flop behind ``wo_valid`` in the partition and behind
``intr_ack`` at the top (both named).

4 Not checked
=============

The gate-level runs have zero delay, so they show nothing of shift timing,
which sign-off's slack check covers. The capture cycle is not simulated.
Flat timing uses one RC corner, as the flow's extraction rules hold only
one, and does not time TT or the shift modes.
