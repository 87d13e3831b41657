.. ===========================================================================
.. 41_slot_backlog_order.rst : slot order after a bank's second grant
.. ===========================================================================

===============================================
Run 41: slot order after a bank's second grant
===============================================

The tracker takes a write-out slot for a bank with more than one owned line
ahead of a bank with one (specification, section 4.3). It keeps that flag
in a register formed from the owned count and the grant arriving in the
same cycle. A fault in the grant term, with the flag still clear in the
cycle after a bank's second grant, passed every test of the bench. The
throughput tests write the same number of lines with it, and no test
checked which bank took a given slot. The flag is wrong in one slot
decision only, the one that a write-out credit returned with the grant
allows.

The specification now says when a grant counts for the slot order: from
the first slot decision that a write-out credit presented in the same cycle
allows. The ``credits`` test gained a directed check of that decision. With
every write-out credit spent and no line offered, three one-line strings
are sent, the oldest to the bank that the slot search reaches first (the
bank below the last beat's) and the other two to a second bank. The older
two lines are granted, and the youngest is granted in the same cycle as a
single returned credit. The second bank then holds two owned lines and the
first bank one, so the beat written must be the second bank's older line.
Every bank takes a turn as the second bank. A grant or credit off its
planned cycle, credits left in the engine or a bank never tested fails the
test as not exercised, and a bench with the credit one cycle late, with the
grant one cycle late or with credits left in the engine was seen to fail
that way.

.. table:: ``credits`` test on commit ``1c44b96`` and the RTL with the fault

   =====================  =========  ===============================================
   RTL                    Seeds      Result
   =====================  =========  ===============================================
   release 1.3            1 to 8     BENCH PASS on every seed
   grant term inverted    1 to 8     BENCH FAIL on every seed, one error a bank
   =====================  =========  ===============================================

The first error on seed 3 with the fault reads::

   ERROR cycle 2175: bank 1 holding two owned lines after the grant of cycle 2167,
   bank 2 one: the credit of that cycle wrote line 001800242 of bank 2 at cycle 2175,
   expected line 001800241 of bank 1

The check adds about 870 cycles to the ``credits`` test. In the function
checks of ``make ci`` on commit ``010a7a0``, from a clean clone, the
sign-off's bench passes 16 of 16 items with the line
``+test=credits,order,entries,spread`` at 36,345 cycles. Its mutant check
catches 29 of 30 and 20 of 20, as in run 39, and line and branch coverage
stay at 99.42% and 99.22%. The whole ``make ci`` passed 11 of 11 checks in
18 minutes. Every other bench test still passes on seed 1 but
``spread_wide``, which misses alone on seed 1 with or without the check
(3,998 write-outs, run 38) and passes in the bench's own line.

Not checked: the cycle of the beat, and the order of the two beats that
drain each round. Which bank is tested first follows the RTL's last
write-out, so the pairs depend on the drain order, and the loop fails if a
bank is left untested after 32 rounds.
