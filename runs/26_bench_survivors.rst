.. ===========================================================================
.. 26_bench_survivors.rst : bench checks for the survivors of run 24
.. ===========================================================================

================================================
Run 26: bench checks for the survivors of run 24
================================================

The whole sign-off runs of run 24 left nine mutants alive: 0, 22, 25 and
control 104 in the partition, 2, 18, 22 and control 103 and 108 at the top.
Each was rebuilt by hand in a scratch copy of the RTL from the mutated
netlist, with the RTL's assertions off as in sign-off's mutant runs, and
traced to the behaviour that it breaks at the ports.

.. table:: Survivors of run 24

   ==========  ========  ==========================================================  ===========
   Level       Mutant    Effect                                                      Now
   ==========  ========  ==========================================================  ===========
   fse_bank    0         entry 11 goes free one cycle after its slot grant, so a     caught
                         snoop misses while its beat is on the way to ``l2_wr_``
   fse_bank    22, 25    the held flag of entry 24 is not reset, or entry 29's is    not caught
                         set by every reset
   fse_bank    c104      entry 30 forgets its older copy one cycle after             caught
                         allocation, so a held younger copy waits on entry 0
   fse_top     2         bank 2 loses the tracker's backlog preference for           not caught
                         write-out slots, 0.948 to 0.813 lines a cycle
   fse_top     18        a wrong read-for-ownership offer when every waiting entry   caught
                         lies below the pointer
   fse_top     22        an unblock write of entry 27's held flag also in the        equivalent
                         allocation cycle
   fse_top     c103      entry 20 of bank 1 never set as the youngest copy, so a     caught
                         third copy waits on the wrong entry
   fse_top     c108      entry 5 of bank 2 compares the snoop line when no snoop     caught
                         is valid, so an unsnooped line jumps the slot order
   ==========  ========  ==========================================================  ===========

Checks added
------------

The ``snoop`` run now fills every entry of every bank with an owned line and
snoops each in every cycle from its mark until its beat has left ``l2_wr_``,
under the rule of the interface description, section 5.2, that a line with
a request out and no write-out back answers hit. It then sends, in every
bank, a line whose snoop missed with unmarked lines below it, returns one
write-out credit and checks that the line after the bank's last beat leaves
first (specification, section 4.11). A new test ``entries`` joins the run
``+test=credits,order``: a held younger copy in every entry from 3 to 30,
three copies of a line in entries four apart, and a read for ownership that
is the only waiting one below the pointer. The run count stays at twelve.

Each new check failed on its hand-made mutant before the sign-off runs, and
each guard that reports a sequence as not exercised failed on a scratch copy
of the bench that cut its sequence short, except two that were never seen
to fire (``lines owned in entries 0 to N`` and ``wrote no line out with one
credit returned``).

Not caught
----------

Partition mutants 22 and 25 change a held flag only after a reset. The flag
is read only while its entry waits, and the first request taken from entry 0
after the reset clears it, so the mutant can delay or reorder one request of
one bank once. The interface description leaves the order of requests to
the tracker, so no check at the ports can see it. Top mutant 22 is
equivalent, since the held flag is always clear when an entry is allocated.
Top mutant 2 only lowers throughput. No document gives a floor under the
missed 1.0 goal, so the bench has no bound to check it against.

Results
-------

The runs below were made with ``--only`` on the bench of this run, the
gate-level runs on the netlists of run 25.

.. code-block:: text

   fse_bank --only design,bench,mutants -j 4:   mutants all 28 of 30, control 20 of 20
   fse_top  --only design,bench,mutants -j 6:   mutants all 28 of 30, control 20 of 20
   fse_bank --only design,bench,coverage,gatesim -j 3:  PASS, 98.9% lines, 98.6% branches, gatesim 24 of 24
   fse_top  --only design,bench,coverage -j 3:  PASS, 99.3% lines, 99.1% branches
   fse_top  --only design,bench,gatesim -j 6:   PASS, gatesim 24 of 24

.. table:: Before and after

   ==========================  ================  ================
   Figure                      Run 24            Run 26
   ==========================  ================  ================
   fse_bank mutants, all       27 of 30          28 of 30
   fse_bank mutants, control   19 of 20          20 of 20
   fse_top mutants, all        27 of 30          28 of 30
   fse_top mutants, control    18 of 20          20 of 20
   bench cycles, 12 runs       120,922           148,294
   RTL simulation (sign-off)   15.2 s, 15.9 s    20.7 s, 20.6 s
   ==========================  ================  ================

The bench came after the release run (run 25), whose whole sign-off runs
used the bench of run 24, so ``runs/signoff.csv`` still holds the mutant
figures of run 24. Throughput is unchanged at 0.948 lines a cycle.
