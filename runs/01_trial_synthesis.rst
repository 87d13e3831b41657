.. ===========================================================================
.. 01_trial_synthesis.rst : first synthesis of both levels
.. ===========================================================================

=======================================
Run 01: trial synthesis of both levels
=======================================

Both levels were synthesized at SS with RVT and LVT cells and the
``func_aged`` constraints, from the RTL of commit ``41049fb`` and its
predecessor for the partition. The partition was synthesized alone, and the
top with the partition as a black box.

.. table:: Cell counts at the first synthesis

   ==========  ======  =====  ===========  =========  ========  ==========================
   Level       Cells   Flops  Clock gates  Plan       Ceiling   Worst slack (estimate)
   ==========  ======  =====  ===========  =========  ========  ==========================
   fse_bank    16,222  5,101  38           26,000     52,000    +1 ps
   fse_top     17,736  4,502  11           17,000     34,000    +3 ps
   ==========  ======  =====  ===========  =========  ========  ==========================

At 24 lines a bank the partition gave 13,823 cells. ``LINES_PER_BANK`` is
therefore set to its largest accepted value, 32, which comes nearest the
planned 26,000. The partition stays about 10,000 cells short because the
byte-valid mask is held as the first and last valid byte (a string's bytes
are contiguous in a line), which saves about 1,660 flops a bank, and because
the SRAM's second word is written from the input register, so no staging
register is needed. Neither function was cut, and nothing was added to reach
the size. The top is 4% over its plan. The aligner alone is 7,333 cells.

The partition netlist was proved equal to its RTL, and the top netlist to its
RTL with the partitions compared at their pins. An AND2 changed to OR2 in a
copy of the partition netlist made the check fail at that cell.
