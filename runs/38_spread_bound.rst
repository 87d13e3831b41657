.. ===========================================================================
.. 38_spread_bound.rst : spread runs on sixteen seeds and their bound
.. ===========================================================================

=====================================================
Run 38: spread runs on sixteen seeds, and their bound
=====================================================

The bench's ``spread`` test books the grant of each request at random 160
to 224 cycles after it, and the new ``spread_wide`` test at 1 to 224, never
two grants in a cycle. Both send 150 back-to-back 4096-byte fills and count
write-outs over the 4,000 cycles from cycle 3,074, and both fail below
4,000. ``make spread-seeds`` runs them on seeds 1 to 16. On the RTL of
release 1.2, at commit ``a668e84``, 25 of the 32 runs pass.

.. table:: Write-outs in the window, release 1.2 RTL

   ===============  ================  =====================================
   Test             At 4,000          Below 4,000
   ===============  ================  =====================================
   ``spread``       15 of 16 seeds    seed 13 (3,999)
   ``spread_wide``  10 of 16 seeds    seeds 5, 6, 7 and 11 (3,999), 1 and
                                      16 (3,998)
   ===============  ================  =====================================

The bench runs each test once, on seed 1, and gives 1.0 for both.

Cause
-----

Lines come in at one a cycle and leave at one a cycle at most, so the
backlog of lines requested and not yet written never shrinks while the
splitter runs. A window holds 4,000 write-outs less the growth of that
backlog inside it. The backlog can only grow in a cycle in which no owned
line of an open string can be given a slot. How far it must grow is set by
the L2's grants and the order between strings (specification, section
4.12): a line may leave only once every line of every older string is
owned.

``make spread-bound`` runs the same 32 cases with a monitor of the L2 ports
and sets the engine's write-outs beside the most that an engine writing
every line as soon as the order between strings allows, one a cycle with
no other limit, writes in the same window on the same grants. That figure
is the same for every fixed pipeline delay from 0 to 40 cycles.

.. table:: Write-outs before, inside and by the end of the window (``make spread-bound``, commit ``a668e84``)

   ===============  ====  ======  ======  ======  ==============
   Test             Seed  Before  Inside  By end  Order's bound
   ===============  ====  ======  ======  ======  ==============
   ``spread``       13    2,765   3,999   6,764   4,000
   ``spread``       14    2,764   4,000   6,764   4,000
   ``spread_wide``  1     2,766   3,998   6,764   3,999
   ``spread_wide``  5     2,765   3,999   6,764   3,999
   ``spread_wide``  6     2,765   3,999   6,764   4,000
   ``spread_wide``  7     2,765   3,999   6,764   3,999
   ``spread_wide``  11    2,765   3,999   6,764   3,999
   ``spread_wide``  16    2,766   3,998   6,764   3,998
   ===============  ====  ======  ======  ======  ==============

Every one of the 32 runs has written 6,764 lines by the end of its window,
the 25 that pass with 2,764 before it. The runs that miss wrote one or two
lines more before the window and the same number by its end. The backlog
reaches the same size on every seed, and a seed misses when the grants that
make it grow come after cycle 3,074. On ``spread_wide`` seeds 1, 5, 7, 11
and 16 an engine that writes each line as early as the order allows misses
as well, so no change of the slot choice alone can give 4,000 there. An
engine could only pass them by holding lines back before the window. On
``spread`` seed 13 and ``spread_wide`` seed 6 the bound is 4,000, and the
engine loses a cycle in which owned lines of an open string were held off
by regrant holds, reserved banks and busy SRAMs.

``FILLS=420 make spread-bound`` runs the same tests with 420 fills and
counts the four windows of 4,000 cycles that follow the bench's own, up to
cycle 23,073, while requests still come one a cycle. Every one of them
holds 4,000 write-outs in all 32 runs, but for the first on
``spread_wide`` seeds 12 and 14 (3,999 from cycle 7,074 to 11,073). Once
the backlog has grown to its largest size, the engine holds one line a
cycle. The first windows of the long runs differ from those of the short
ones, since the extra fills draw their random numbers first.

Attempts
--------

A trace of one run showed the write-out port idle as a string opens while
the lines that can still leave sit in few banks: the banks' offers of the
opened string reach the tracker three cycles after its bit in ``wo_open``. Two changes were built against it
(``runs/38_next_slot_offers.patch`` on commit ``a668e84``, which changes
the tracker, the bank's entries and the ports between them):

1. Each bank offers apart, on a new output ``slot_next``, its owned lines
   of the slot that follows each run of open slots, and picks one of them
   when granted with no open line owned. The tracker takes such an offer
   once every live slot that followed the open ones three cycles before has
   opened. This is the patch with the tracker's regrant condition left at
   ``slot_hold == 0``.
2. As attempt 1, and a bank that offered two or more open lines on a new
   output ``slot_more`` may be granted again three cycles after a grant
   instead of four.

Both removed the idle cycles at a string's opening, and wrote up to three
more lines by the end of each window. Both wrote those lines before the
window, so fewer runs reached 4,000 inside it.

.. table:: Spread runs on seeds 1 to 16, by RTL (``make spread-bound``)

   =============================  ===================  ===================  ================
   RTL                            ``spread`` at 4,000  ``spread_wide`` at   Written by the
                                                       4,000                window's end
   =============================  ===================  ===================  ================
   release 1.2                    15 of 16             10 of 16             6,764
   attempt 1                      7 of 16              7 of 16              6,764 to 6,767
   attempt 2                      9 of 16              7 of 16              6,764 to 6,767
   =============================  ===================  ===================  ================

With attempt 2 the bench's own spread run (seed 1, after the credits,
order and entries tests) gave 0.9995, and the spread_wide run 0.99975, so
the bench failed; every other bench run passed. Neither attempt was
adopted. Both add two ports to each partition and need a new layout of both
levels, and neither moves the window's figure towards 4,000. The RTL stays
that of release 1.2.

Holding every line in the engine until the backlog has reached its largest
size, while the splitter streams, would give 4,000 in every window of these
runs. It would add up to about 200 cycles to the visibility of every line
of a stream whose ownership returns early, and touches the snoop and
interrupt timing. It was not built.

Not checked
-----------

The bound is exact only for an engine that writes each line as early as
the order allows, with one fixed pipeline delay. Its string rebuilding
relies on the 64-line strings of these tests and on slots taken in turn,
and it fails on any other trace. Later windows are counted only while a
request comes in every cycle, and the analysis fails otherwise.
