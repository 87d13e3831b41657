.. ===========================================================================
.. 16_bench_mutants.rst : bench checks for the partition's surviving mutants
.. ===========================================================================

==============================================
Run 16: bench checks for surviving mutants
==============================================

The partition's sign-off (run 11) caught 25 of its 30 mutants against a bar
of 26, and 18 of 20 in control logic. Each survivor was traced to the
behaviour it breaks, with the entry number read from the mutated netlist.

.. table:: Survivors of run 11 and what they break

   ===========  ====================================================================
   Mutant       Effect
   ===========  ====================================================================
   9            entry 23 uses the grant buffer index stored for entry 19, so its
                read-for-ownership grant can overwrite the other buffer's data
   10           entry 27's youngest flag is inverted, so a later line for the
                same address is not held and two requests for one line go out
   12           the read-for-ownership pointer loses bit 4, so a take at entry 15
                or above skips waiting entries above it (specification, 4.11)
   19           any later line overwrites entry 29's successor, so its release
                wakes the wrong entry and the real waiter hangs
   26           entry 16's buffer index resets to 1, but is rewritten by its own
                request before any read
   control 99   free entry 25 counts as valid in the address compare, so a new
                copy of its old line is held forever
   control 110  entry 30's buffer index follows the free buffer after its take,
                so its grant lands in the wrong buffer
   ===========  ====================================================================

No run reached these, because no run filled a bank with address chains in
its high entries while grants came back out of order. Two checks and two
sequences were added to the bench. Every run now checks that a round-robin
take never passes over an older waiting line of the same bank and kind, and
that lines into an empty bank take the lowest free entry (specification,
4.3). The ``shared`` run now fills each bank with two-line address chains
from even and then odd entries, holds grants until the bank is full, returns
them 5 to 30 cycles later in random order, and re-sends lines into the
freed entries. The round-robin check failed on mutant 12, the entry check on
a scratch copy of the RTL that takes the highest free entry, and the
coverage of entries and chains on a shortened sequence.

.. table:: Mutants caught, before and after

   =========  =======  ===========  ===========  =====
   Level      Draw     Run 11 / 10  Run 16       Bar
   =========  =======  ===========  ===========  =====
   fse_bank   all      25 of 30     29 of 30     26
   fse_bank   control  18 of 20     20 of 20     14
   fse_top    all      26 of 30     27 of 30     26
   fse_top    control  14 of 20     17 of 20     14
   =========  =======  ===========  ===========  =====

The ``shared`` run grew from 8,668 to 29,913 cycles, the same count in
Verilator and in the four-state simulator, and the twelve runs take about
10 s. The throughput figure is unchanged at 0.960 lines a cycle. The
mutant runs took 6 minutes for the partition and 22 for the top, on four
cores.

Partition mutant 26 and top mutant 110 change a register that is rewritten
before it is read, so only a grant for an entry that was never requested
would show them, which section 5.1 of the interface description forbids.
Top mutants 2 and 30 (tracker backlog and owned-line count) need a test that
counts write-out slots per bank under a backlog, and 26, 104 and 105 need
snoop hits on owned lines in particular entries of a full bank. The order
check counts a line as waiting only when no older line of its address is in
flight and none was written out in the last 20 cycles, and relies on lines
reaching their banks in record order.
