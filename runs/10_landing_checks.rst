.. ===========================================================================
.. 10_landing_checks.rst : landing checks on a clean clone
.. ===========================================================================

=========================================
Run 10: landing checks on a clean clone
=========================================

``.ci/run`` ran on a clean clone of commit ``2cda5d3`` with an empty home
folder, while other runs shared the machine. It took 26 minutes, of which
the mutants took 15.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 102 s
   PASS  mutants      2 of 2 items passed, 872 s
           all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
           control: 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)
   figures: bench_lines_per_cycle=0.95996
   ==== PASS bank-early (261 s)
   ==== PASS ci-top (214 s)
   ==== PASS ci-top-floorplan (15 s)
   9 passed, 0 failed

Both mutant scores sit at their bars. The survivors of the earlier runs are
listed below, each with what a test would need, and are the next work of
the bench.

.. table:: Surviving mutants

   ====================================================  ============================================================
   Mutant                                                What a test would need
   ====================================================  ============================================================
   tracker backlog flag of one bank stuck at 0           a check of the write-out order under a backlog
   one entry's urgent flag inverted in bank 0            the full-bank case in bank 0, which the bench cannot choose
   read-for-ownership offer pointer of bank 3 frozen     two read-for-ownership requests waiting in bank 3 at once
   one bit of an owned-line count inverted               a check of write-out order under a backlog
   held flag of one entry in banks 4 and 0               an address chain ending on a high entry in a full bank
   snoop compare valid stuck at 1 in bank 2              a check of the write-out order after snoops
   any release also frees one entry in bank 7            that entry in use while another entry of bank 7 is released
   ====================================================  ============================================================

The top's floorplan check passed its 16 floorplan-stage items (outline 1.89:1,
channels 10.04 um, keep-out 20 x 20 um beside the third column 28.06 um off
the centre line, no cell or wire on M1 to M4 inside it, 804 core ports on the
west edge and 1,223 L2 and snoop ports on the east edge). The partition's
target check passed and its test caught all seven broken layouts.
