.. ===========================================================================
.. 28_combined_lines.rst : combined boundary lines and one line a cycle
.. ===========================================================================

========================================
Run 28: combined lines, one line a cycle
========================================

Release 1.0 gave 0.948 lines a cycle on the throughput run, against 1.0.
Run 23 traced the miss to lines that two strings share: each made two
entries in one bank in consecutive cycles, two requests and a younger copy
that held its entry for about 30 cycles past the entry budget. The shared
line is now sent once, as a combined line (specification, section 4.13).
The change went through a review of its own (design review, section 4),
the protocol models and the bench before its RTL was judged. The throughput
test is unchanged: ``git diff 83c047c`` shows no line of ``test_workload``
or of the window count.

Attempts
--------

The figures below are from ``make trace`` (the bench's ``workload`` test
with the per-line monitor ``tb/fse_line_trace.sv``), seed 1, before and
after each step.

.. table:: Attempts at one line a cycle

   =======  ==================================================  ========  ========  =======
   Attempt  Change                                              Before    After     Adopted
   =======  ==================================================  ========  ========  =======
   1        combined boundary lines                             0.947754  0.999512  yes
   probe    a bank's ownership-only request taken twice in      0.999512  0.999512  no
            four cycles when it shows two waiting
   2        a fourth grant buffer in each bank                  0.999512  1.000000  yes
   =======  ==================================================  ========  ========  =======

After attempt 1 every line of the window was sent in its cycle, and one
request was lost: ``window requests: taken 2047``. The probe assumed that
the four-cycle request rule lost that cycle at a page end, where a bank
takes two lines four cycles apart. It changed nothing, and the trace of the
bank then showed the cause. The lost request was the ragged first line of a
page whose string starts at a random offset. Line 0 of a page falls in bank
0 or 4, so these lines all meet in two banks, and each holds its grant
buffer for about 240 cycles while its string waits to open. Two such lines
already held the two buffers that lines of strings not yet open may take,
so the third waited for its string to open, and its request came a cycle
late. The probe was removed. A fourth buffer, with lines of strings not open
holding at most three, took up these lines (specification, section 4.12).

.. table:: Throughput figure by seed, release 1.0 and this run

   ====  ========  ========
   Seed  1.0       Run 28
   ====  ========  ========
   1     0.947754  1.000000
   2     0.936523  1.000000
   3     0.779785  1.000000
   4     0.858398  1.000000
   5     0.886230  1.000000
   6     0.917969  1.000000
   7     0.825684  1.000000
   8     0.885254  1.000000
   ====  ========  ========

Time inside the engine
----------------------

The table gives the cycles of each line of the window, seed 1, as mean,
minimum, median and maximum.

.. table:: Cycles per line in the measuring window

   ===================================  ========================  ========================  =========
   Step                                 Release 1.0               Run 28                    Reference
   ===================================  ========================  ========================  =========
   dispatch to ``l2_req_`` port         8.7 / 8 / 8 / 72          8.0 / 8 / 8 / 8           6
   ``l2_req_`` to ``l2_gnt_`` port      224.4 / 224 / 224 / 289   224.0 / 224 / 224 / 224   224
   ``l2_gnt_`` port to owned            3.0 / 3 / 3 / 3           3.0 / 3 / 3 / 3           3
   owned, string not open               1.6 / 0 / 0 / 42          0.1 / 0 / 0 / 2           0
   open to slot grant                   12.2 / 3 / 8 / 158        5.9 / 4 / 6 / 6           2
   slot grant to entry released         6 / 6 / 6 / 6             6 / 6 / 6 / 6             6
   released to entry counted free       1 / 1 / 1 / 1             1 / 1 / 1 / 1             1
   inside the engine, without the L2    32.5 / 21 / 27 / 203      24.0 / 24 / 24 / 24       18
   ===================================  ========================  ========================  =========

.. code-block:: text

   before: window cycles: line sent 1943, no free entry 89, SRAM spacing 16, line not ready 0, idle 0
   before: window requests: taken 1941, none pending 17, pending but held 90, no credit 0
   before: window slots: granted 1947, none requested 36, requested but held or reserved 65, no credit 0
   after:  window cycles: line sent 2048, no free entry 0, SRAM spacing 0, line not ready 0, idle 0
   after:  window requests: taken 2048, none pending 0, pending but held 0, no credit 0
   after:  window slots: granted 2048, none requested 0, requested but held or reserved 0, no credit 0

The long tails are gone: with no younger copy and no stall, every line
spends 24 cycles inside the engine, within the 28 of the entry budget. Two
steps stay above the reference by a fixed amount. The request and the slot
each cross the spine from a bank register to the tracker and back to a
bank register, which costs two cycles more than the reference's three for
the request and four more for the slot. Cutting them would move registers
across the spine at both levels, and the goal is met with four cycles of
the budget left, so they were not cut.

Cost
----

.. table:: Cells at synthesis

   ========  ===========  ======  ======================================
   Level     Release 1.0  Run 28  Main part of the change
   ========  ===========  ======  ======================================
   fse_bank  20,233       21,240  fourth grant buffer (about 850 cells)
   fse_top   23,397       30,204  second fill and copy path of the
                                  aligner (about 5,500 cells)
   ========  ===========  ======  ======================================

The aligner builds the later string's first line beside the earlier
string's last, so both a second copy rotator and a second fill tiler were
added. Combining only fills would have saved about 4,200 top cells and
left copies that share lines on younger copies.

Protocol models
---------------

Both models were extended before the RTL was judged (``make model``, two
threads a verifier). The message model may combine a shared line wherever
the specification allows it, with string shapes of up to three lines, and
its reader checks the order by the bytes each line holds. The pipeline
model gained strings with the checkpoint's counts, the open bits through
``wo_open`` and a combined line. Against the text of the first review the
models found finding W1 (``tests/cases/model_combined_grant_count.txt``),
which the specification had fixed by then. Against the text as it stands
they find no counterexample.

.. table:: Model runs

   =========================  =========================================  ==========  ======
   Run                        Size                                       States      Time
   =========================  =========================================  ==========  ======
   ``fse_message``            3 entries, 2 lines, 3 strings, 1 buffer    8,737,010   182 s
   ``fse_message_buffers``    the same with 2 buffers                    10,884,641  219 s
   ``fse_message_partial``    the same with ``CTRL.PARTIAL``             9,752,866   202 s
   ``fse_message_pair``       3 lines, 2 strings sharing a line          3,791,823   119 s
   ``fse_message_pair_copy``  3 lines, a string, then a sharing pair     4,675,049   128 s
   ``fse_pipeline``           2 entries, 3 lines sent                    468,806     66 s
   ``fse_pipeline_deep``      3 entries, 2 buffers, 1 snoop              714,850     170 s
   ``fse_pipeline_combined``  2 entries, second line combined            264,041     41 s
   =========================  =========================================  ==========  ======

``make model-mutants`` runs 38 faulted models, and each fails. Among the
eight new ones, a combined line offered once the earlier string is open
fails the reader's order check with the case of finding V1, and a combined
line read for ownership deadlocks (finding W5). What each run leaves out is
given in the models' own description.

Bench
-----

The bench was extended from the interface description by an engineer who
did not write the RTL change. Each shared line is classed as one that must
be combined, one that must be sent twice, or one where either is correct,
and the union, kind, byte enables, the tag's slot and the order of both
strings' lines are checked on every combined line. The new tests are
``boundary``, ``boundary_order``, ``boundary_interrupt``,
``boundary_reset`` and ``boundary_random``, folded into the existing runs
so the run count stays at twelve. A must-combine case is one whose later
request reached the engine at least 8 cycles before the earlier string's
last line could be cut, an allowance of the bench's own, since the
documents give no latency from the request port to the splitter.

Checks changed by the interface change, with the rule that replaced each:

.. table:: Checks changed

   =================================================  ==========================================================
   Check of release 1.0                               Rule now
   =================================================  ==========================================================
   a later string's first line requested while the    accepted when it is the combined line, which carries the
   earlier string's last line is pending is an error  earlier string's slot; an error otherwise
   order at the write-out: a line waits for every     a combined line counts as a line of both strings: it
   line of older strings                              waits for every line of the earlier one, itself included,
                                                      and the later string's lines wait for its grant
   responses: every line of the string has left       the earlier string's last line has left when the combined
                                                      line has
   kind and byte enables of the shared line           ownership only and all 64 byte enables for a combined line
   round-robin offer check                            skipped for a shared line until the bench knows whether
                                                      it was combined (a loosening, limited to that line)
   snoop priority and the L2 wait timer               while two copies are only assumed, the line is judged by
                                                      the later string's order (a loosening, limited to that
                                                      window)
   ``copy_behind_buffer`` ahead of a ragged line      ``RFO_BUFFERS - 1`` ragged lines ahead, for four buffers
   =================================================  ==========================================================

The two guards that release 1.0 never saw fire were each fired once on a
planted input, with the option ``+plant=`` that no run of ``design.json``
sets:

.. code-block:: text

   +test=snoop +plant=owned_short:  ERROR cycle 10246: not exercised: lines owned in entries 0 to 1 of bank 0
   +test=snoop +plant=no_credit:    ERROR cycle 9904: bank 0 wrote no line out with one credit returned

The two fault classes of the younger copy that only the RTL's assertions
caught (a held copy woken by the wrong release or never woken, and a copy
released out of string order) now have checks at the ports. Each new check
failed on a scratch copy of the RTL with the fault planted and the RTL's
assertions compiled out, among them:

.. code-block:: text

   entry 13 woken by its bank's next take:   ERROR cycle 272: bank 0 entry 13: younger copy ... taken after a round-robin offer passed over it
   entry 13 never woken:                     ERROR cycle 1212: younger copy ... not requested in 1000 cycles with request credits in hand
   a one-line string combined:               ERROR cycle 1419: ... sent as one combined line, but the earlier string's last line is also its first
   combined entry reads its own open bit:    ERROR cycle 180: order: combined line ... left l2_wr_ before line ... of string 0 was granted
   a slot granted through one line early:    ERROR cycle 952: order: line ... of string 9 left l2_wr_ before its combined line ... was granted
   combined line drops byte 0:               ERROR cycle 153: combined line ...: byte enables fffffffffffffffe, expected the union ffffffffffffffff

Two new checks were never seen to fail: a combined line taken before the
later string's request, which only an engine that writes a string before
taking it could reach, and the copy-order check made late, once a line
turns out to be two copies, whose planted fault was caught first by the
direct check.

The bench takes about 23 s of simulation against 18 s, from the new tests
and from the larger top netlist of the simulator.

Not done here
-------------

The four-state simulator showed ``l2_wr_valid`` unknown after power-on when
the snoop test's first sequence ran first, because the slot round robin
started from the bank of a line that did not exist. The start now takes the
next line's bank only when that line is valid.
