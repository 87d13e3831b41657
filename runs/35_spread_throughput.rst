.. ===========================================================================
.. 35_spread_throughput.rst : one line a cycle with ownership out of order
.. ===========================================================================

====================================================
Run 35: one line a cycle with ownership in any order
====================================================

The throughput run of release 1.1 returns every grant exactly
``7 x LINES_PER_BANK`` cycles after its request, so grants come back in
request order. The interface description (section 5.1) lets the L2 grant in
any order, and the requirements ask for one line a cycle while ownership
returns within 224 cycles. The bench's new ``spread`` test books one grant
cycle for each request at random 160 to 224 cycles after it, never two in a
cycle, and counts write-outs over cycles 3,000 to 7,000 after the first
request of 150 back-to-back 4096-byte fills. It fails below 4,000 and prints
``FIGURE lines_per_cycle_spread``, which the top's sign-off configuration
holds to at least 1.0. It runs in the bench's ``credits,order,entries``
run. On the RTL of release 1.1 it gave 3,951 to 3,988 write-outs on seeds 1
to 40, and 4,000 with every grant at 224 cycles.

Cause
-----

A monitor of the tracker over the window (seed 1, release 1.1 RTL) counted
31 cycles in which no slot was granted although lines were ready, and the
splitter waited 27 cycles on a bank with no free entry. Input and write-out
both run at one line a cycle, so a write-out cycle lost is never made up:
the line stays in its entry, and some bank later runs out of entries.

The idle cycles share one pattern. The slot search started at the bank
after the next line's bank, the one reserved soonest. A slot granted at that
bank puts the bank's regrant hold (three decisions) on banks that the lines
reserve in the next cycles anyway. When that bank had nothing to offer, the
search went up to the next bank, whose hold then covered the next search's
start, so the slots drifted one bank further ahead of the lines each time.
Two banks ahead of the line pointer that were in hold, two reserved and one
busy left two banks to offer, and when both were empty the port idled. The
first idle cycle cleared the holds and the slots came back in step. Banks
with few free entries got no precedence, so the bank of a later line often
filled first.

Attempts
--------

Each attempt changes only the write-out slot choice. Figures are
write-outs in the 4,000 cycles of the spread test, seeds 1 to 16, from the
simulator on the RTL with the bench of commit ``17906d1``.

.. table:: Attempts at the spread run

   =======  ========================================================  ===========  =========  =======
   Attempt  Slot choice                                               Write-outs   At 4,000   Adopted
   =======  ========================================================  ===========  =========  =======
   -        release 1.1: marked lines, backlogs, round robin upward   3,956-3,984  0 of 16    -
   1        banks with two or fewer free entries after marked lines   3,997-4,000  3 of 16    no
   2        a registered urgency order of every pair of banks (free   3,987-3,996  0 of 16    no
            entries up to three, less one for a backlog)
   3        attempt 1 with the search run downward                    3,998-4,000  11 of 16   no
   4        attempt 3, with a bank short of entries taken out of      3,999-4,000  15 of 16   yes
            turn only at the search's start or four banks below it
   =======  ========================================================  ===========  =========  =======

Thresholds of one and three free entries, backlogs ahead of short banks,
and a search start one bank nearer or further all did worse than attempt 3
(3,955 to 4,000, with 4,000 on one seed of 16 at most). Attempt 3's downward search grants a bank that
will not be searched first again before its hold ends, and attempt 4 keeps
the out-of-turn grants of short banks to the two places whose holds do not
fall on the next searches' start. On seed 13 one idle cycle remains at a
string's opening, when the opened lines' offers are still on their way
from the banks.

Results
-------

.. table:: Write-outs in the spread test's window, by ownership spread

   ====================  ===================  =====================================
   Ownership (cycles)    Release 1.1 RTL      This RTL
   ====================  ===================  =====================================
   160 to 224, seeds     3,951 to 3,988       4,000 on 39, 3,999 on seed 13
   1 to 40
   100 to 224, seeds     3,955 to 3,997       4,000 on 6, 3,999 on 1, 3,998 on 1
   1 to 8
   1 to 224, seeds       3,977 to 3,996       4,000 on 4, 3,999 on 3, 3,998 on 1
   1 to 8
   224, seeds 1 to 8     4,000                4,000
   ====================  ===================  =====================================

The wider spreads still lose one or two lines on some seeds. In each such
cycle a string has just opened and most ready lines belong to it, while the
banks whose offers have reached the tracker are in hold, reserved or busy.
The opened lines' offers reach the tracker several cycles after the string
opens, through the partition's offer register and the spine stages. The
requirement's case (160 to 224 cycles, the bench's goal) holds on seeds 1
to 12 and 14 to 40.

The workload run stays at 1.000000. The stream tests, outside the bench's
twelve runs, give these rates with ownership at 224 cycles in request order
(seed 1), which the specification's section 4.8 quotes:

.. table:: Fill streams, lines a cycle

   ==============================================  ===========  =========
   Stream                                          Release 1.1  This RTL
   ==============================================  ===========  =========
   12-line fills, each one line after the one      0.987500     0.990250
   before, five to a page (``stream_gap``)
   12-line fills from byte 17, ``CTRL.PARTIAL``    0.876250     0.880500
   set (``stream_partial``)
   the same with ``CTRL.PARTIAL`` clear            0.580750     0.598500
   (``stream_ragged``)
   ==============================================  ===========  =========

Bench
-----

The snoop test's run through write-out held write-out credits and sent five
pages, relying on the few write-outs made with the credits the engine still
held to land so that every entry ended up owned. With the new slot order
the splitter ended waiting on a full bank with one entry free in each of
three others (253 owned lines), and the test failed as not exercised. It
now spends those credits on a short fill first and then sends four pages,
eight lines of each bank per page. Its check of 256 owned lines is
unchanged, and the run passes on both slot orders.

The whole bench passes (``signoff run signoff/fse_top.toml --only
lock,design,bench``, 16 of 16 items) with ``bench_lines_per_cycle=1`` and
``bench_lines_per_cycle_spread=1``. Coverage passes at 99.42% of lines and
99.22% of branches. The mutant check passes with 28 of 30 caught and 20 of
20 in control logic. Survivor 22 is the
equivalent one of runs 29 to 34. Survivor 3 is new: ``backlog_open[2]``
stuck at 0, which drops bank 2 from the backlog tier of the slot choice.
It changes no figure of the spread or workload runs.
