.. ===========================================================================
.. 06_rtl_fixes.rst : RTL fixes after the first testbench runs
.. ===========================================================================

======================================
Run 06: RTL fixes and second bench run
======================================

The RTL was changed for the faults of run 04, and the bench was run again in
both simulators.

.. table:: Changes and their cause

   ============================  =====================================================  ==============================================
   Change                        Cause                                                  Effect
   ============================  =====================================================  ==============================================
   32 string slots               eight slots held the workload at 0.557 lines a cycle   0.960 lines a cycle
   reset and link timing         ``l2_link_ready`` fell five cycles late                reset run passes
   assertions wait for a reset   assertions fired on start-up values                    four-state runs pass
   round-robin bank offers       one line waited 1,048 cycles behind lower entries      worst wait 671 cycles
   ============================  =====================================================  ==============================================

All twelve runs passed in Verilator and in the four-state simulator, and the
sign-off bench check passed 16 of 16 items. Of the 79 cycles without a line
in the workload window, 73 found the line's bank without a free entry and 6
found the bank's SRAM in use. An entry's round trip is about 255 cycles
against 256, and the entries held for shared boundary lines take the rest,
so one line a cycle is not reached with 32 entries a bank (specification,
section 4.8). A 256-bit high-word register that lets a bank take lines in
consecutive cycles moved the figure only from 0.9600 to 0.9609 and was not
kept. An oldest-first offer from an age matrix grew the partition to 21,596
cells with no better worst wait, and was not kept either.

.. table:: Synthesis after the fixes

   ==========  ======  ===========  ===============
   Level       Cells   Area         Slack (estimate)
   ==========  ======  ===========  ===============
   fse_bank    16,873  4,148 um2    +5.9 ps
   fse_top     21,678  3,235 um2    +23.8 ps
   ==========  ======  ===========  ===============

The top is now 27% over its plan of 17,000 cells, of which the 32 slots add
about 3,800. It stays under the locked ceiling of 34,000.
