.. ===========================================================================
.. 23_throughput_attempts.rst : three attempts at one line a cycle
.. ===========================================================================

=================================
Run 23: throughput attempts
=================================

The goal is ``FIGURE lines_per_cycle`` of at least 1.0 on the bench's
throughput run as it stands: back-to-back strings that share boundary lines,
ownership after 224 cycles, 2,048 cycles measured, seed 1. With the order
rule of run 20 in place the figure was 0.227. Three attempts followed, each
measured on the whole bench, with the cycles traced per line by a monitor
bound into a scratch copy of the bench.

.. table:: Attempts

   =======  ====================================================  ======  ======  ===========  =======
   Attempt  Change                                                Before  After   Bank, synth  Adopted
   =======  ====================================================  ======  ======  ===========  =======
   1        younger copies of shared lines, requested ownership   0.227   0.948   20,212       yes
            only after the older request, granted by the L2
            after the older write-out
   2        each bank offers its oldest waiting request of each   0.948   0.965   22,619       no
            kind in place of round robin
   3        owned lines with a younger copy behind them get a     0.965   0.965   22,793       no
            write-out slot first after marked lines
   =======  ====================================================  ======  ======  ===========  =======

Attempt 1 removed the cause that finding T1 of the order review named: a
string's head, held behind the previous string's tail, needed a second
ownership latency, and every later string waited for it. It went through a
review of its own (design review, section 3), the protocol models and the
bench before it was adopted.

Attempt 2 cut the wait for a write-out slot, which was the largest variable
part of an entry's time: under round robin a younger copy's request could
wait up to 58 cycles behind later lines of its bank, and the next string then
opened late. It was not adopted, because its age table adds 496 flops and
12% to the partition's cells inside an outline that is locked, for 0.017 of
a line a cycle, and the goal is missed with it too. Attempt 3 moved nothing
on seed 1 and would have changed what ``slot_urgent`` means at the
interface, so it was not adopted either.

.. table:: Cycles inside the engine per line, attempt 1 and attempt 2 (mean / median / max)

   =======================================  ===============  ===============  =========
   Step                                     Attempt 1        Attempt 2        Reference
   =======================================  ===============  ===============  =========
   dispatch to ``l2_req_``                  8.7 / 8 / 72     8.7 / 8 / 72     6
   grant to owned                           3 / 3 / 3        3 / 3 / 3        3
   owned, string not open                   1.6 / 0 / 42     0.6 / 0 / 59     -
   open to slot grant                       11.2 / 7 / 157   6.6 / 6 / 65     2
   slot grant to ``l2_wr_``                 6                6                6
   ``l2_wr_`` to entry counted free         2                2                1
   inside the engine, without the L2        30.5 / 25 / 201  24.9 / 23 / 90   18
   =======================================  ===============  ===============  =========

In the measured window the splitter's next line waited 86 cycles on a bank
with no free entry under attempt 1, and 18 cycles on a line for the bank that
had taken the previous one. At such stalls 27.7 of the bank's 32 entries
were waiting for the L2.

What limits the figure: the request and write-out ports both run at one line
a cycle at the goal, so a cycle lost on either is never made up. Every shared
boundary line sends two lines to one bank in consecutive cycles, and the
bank's single-port SRAM needs two cycles for each, which costs 18 to 19
cycles of the window and caps this run at about 0.991 under the SRAM spacing
of section 4.5 of the specification. The rest are cycles with no free entry,
because the entries sit at the 32-line budget with about 29 of them waiting
on the L2. The figure also varies with the seed: over seeds 1 to 8 the same
run gives 0.80 to 0.96, with a mean of 0.880 under attempt 1 and 0.908 under
attempt 2.

The goal stays in ``signoff/pending`` with 0.948, the figure of the design
as built.
