.. ===========================================================================
.. 04_first_bench.rst : first testbench run on the full RTL
.. ===========================================================================

=================================
Run 04: first testbench run
=================================

The twelve runs of the top-level testbench were run through sign-off on the
RTL of commit ``41049fb`` (78 s). Eleven passed and ``test=reset`` failed.

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 76 s
           fail run/test=reset: Assertion failed in fse_tb.dut.u_tracker.a_beat_expected
   figures: bench_lines_per_cycle=0.55713

The reset run found two faults. ``l2_link_ready`` stayed high for five cycles
after ``rst_n`` fell, because it came from the east reset stage alone, and
the L2 port valids were cleared one cycle after ``l2_link_ready`` fell. The
RTL's own assertions also fired before reset had acted when the design
started from unknown values.

The throughput figure was 0.557 against the goal of 1.0. During the window a
request waited on ``req_ready`` in 2,016 of 2,048 cycles with ten or eleven
strings in flight: eight string slots, each held until the string's last line
has left, cap 31-line strings whose head waits on a shared line at about 0.49
lines a cycle. The specification was changed to 32 slots (section 4.8).
