.. ===========================================================================
.. 11_partition_signoff.rst : first whole sign-off run of fse_bank
.. ===========================================================================

===========================================
Run 11: whole sign-off run of the partition
===========================================

``signoff run signoff/fse_bank.toml`` ran whole on the layout of run 08, in a
clean clone of commit ``a36ea8c`` on six cores, in 31 minutes. The clone had
no locked limits beside it, so ``lock`` was not compared there; ``make ci``
compares it. The verdict was SIGNOFF FAIL: 25 checks passed, and
``mutants`` and ``record`` failed.

.. code-block:: text

   PASS  slack        72 of 72 items passed, 833 s
   PASS  drc          3 of 3 items passed, 1466 s
   PASS  lvs          7 of 7 items passed, 158 s
   PASS  gatesim      24 of 24 items passed, 1508 s
   PASS  ir           2 of 2 items passed, 1514 s
   FAIL  mutants      1 of 2 items passed, 1689 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL fse_bank (not signed off): 25 passed; failed: mutants, record

.. table:: Partition sign-off figures

   ====================================  ==================
   Figure                                Value
   ====================================  ==================
   setup slack, func_aged SS             +71.8 ps
   hold slack, worst (func_aged FF)      +6.1 ps
   clock skew / latency                  21.3 ps / 143.5 ps
   clock slew at typical                 35.3 ps
   port skew                             10.4 ps
   static IR drop, VDD / VSS             0.64% / 0.58% (limit 0.7%)
   power on the workload                 14.07 mW (SRAM 10.87 mW)
   utilization                           53.80%
   die                                   117.396 x 88.020 um
   router and DRC violations             0 and 0
   coverage, lines and branches          99.3% and 99.1%
   mutants, all and control              25 of 30 and 18 of 20
   ====================================  ==================

Every physical, timing, equivalence and gate-level check passed. The
mutants of the partition's own draw left five survivors, among them a grant
buffer index and an address chain link in a nearly full partition, which no
run reaches yet. ``record`` failed because ``runs/signoff.csv`` has no row:
the run was made without ``--record``. Both stand in ``signoff/pending``. The
hold margin of 6.1 ps at FF is thin for flat timing with the top, which has
not been run.
