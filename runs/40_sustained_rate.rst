.. ===========================================================================
.. 40_sustained_rate.rst : sustained rate of the spread runs
.. ===========================================================================

=========================================
Run 40: sustained rate of the spread runs
=========================================

The requirement is one line a cycle, sustained while ownership returns
within 224 cycles. The bench's spread tests count write-outs in one window
of 4,000 cycles, and that count is 4,000 less the growth of the backlog
inside the window (run 38), so it can miss while the rate is held. Run 40
judges the whole stream instead, on the RTL of release 1.2 at commit
``40efc47``. A spread run sustains the rate when the engine takes a line
request in every cycle from the stream's first line to its last, so it
never holds the core back, and writes its last line within one entry's
time of the last request (224 + 24 = 248 cycles, specification, section
4.8).

``make spread-bound`` checks both conditions on the L2 port trace of each
run and fails on a run that misses either. It ran with 150 fills (the
bench's own), and with ``FILLS=300`` and ``FILLS=800``, on seeds 1 to 16 of
both tests. Every one of the 96 runs sustains the rate.

.. table:: Streams of the spread runs (``make spread-bound``, commit ``40efc47``)

   =====  ===============  ==========  ===========  ==============  ===========  ==============
   Fills  Test             Last        Cycles       Last write-out  Lowest       Lowest window,
                           request     without a    after the last  window       order-only
                                       request      request                      engine
   =====  ===============  ==========  ===========  ==============  ===========  ==============
   150    ``spread``       9,673       0            236             3,999        4,000
   150    ``spread_wide``  9,673       0            236             3,998        3,998
   300    ``spread``       19,273      0            236 to 237      4,000        4,000
   300    ``spread_wide``  19,273      0            236             3,998        3,998
   800    ``spread``       51,273      0            236             3,999        4,000
   800    ``spread_wide``  51,273      0            236             3,997        3,998
   =====  ===============  ==========  ===========  ==============  ===========  ==============

Each row covers 16 seeds. Every stream starts at cycle 74, and the latest
grant in every run comes 224 cycles after its request. The windows are
every 4,000 cycles from cycle 3,074 that end by the last request (2,601,
12,201 and 44,201 a run), and each holds 4,000 requests. The order-only
engine writes every line as soon as every line of the older strings is
owned, one a cycle, at the pipeline delay from 0 to 40 cycles whose lowest
window is highest.

``make spread-bound-test`` traces ``spread`` seed 1 and runs the check on
that trace and on two broken copies of it. It passes the trace, and fails
the copy whose requests from cycle 8,000 on are moved one cycle later (one
cycle without a request) and the copy whose last write-out is moved 20
cycles later (256 cycles after the last request). It runs among the
landing checks.

``make spread-seeds`` on the same commit gives the window counts of run 38
again: 25 of 32 runs at 4,000, ``spread`` seed 13 at 3,999, ``spread_wide``
seeds 5, 6, 7 and 11 at 3,999 and seeds 1 and 16 at 3,998. It still fails,
and stays outside the landing checks as a record of those counts.

Not measured: the stream check reads only the spread runs, whose strings
are whole pages. The other throughput runs (``workload``, ``turns`` and the
12-line streams) are still judged by their own windows in the bench.
