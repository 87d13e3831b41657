.. ===========================================================================
.. 20_string_order.rst : order between strings, model, review and RTL
.. ===========================================================================

=============================
Run 20: order between strings
=============================

A fault was found by reasoning on the frozen design: the L2 grants in any
order, so a later string's line could be written out while an earlier
string's line still waited for its grant. A reader on another core then saw
the later store and the earlier line's old data, which the x86 ordering rules
for string operations forbid. The specification (section 4.12) and the
interface description (section 5.4) now require that a beat leaves only when
every line of every older string has been granted or has left.

Model
-----

The message model gained a reader on the other core, an order check and the
order rule behind a constant. With the rule it passes, and without it the
reader sees the later store and then the old line (tests/cases,
``model_string_order.txt``). Seventeen faulted models fail as expected,
among them an L2 that stops granting while it waits on a snoop, which
deadlocks.

.. table:: Model runs

   =======================  ===========================================  =========  =====
   Model                    Size                                         States     Time
   =======================  ===========================================  =========  =====
   ``fse_message``          3 entries, 2 lines, 3 strings, 1 buffer      7,499,649  101 s
   ``fse_message_buffers``  as above, 2 buffers                          9,312,460  111 s
   ``fse_pipeline``         2 entries, 2 lines, 3 lines sent, 1 buffer   344,375    46 s
   ``fse_pipeline_deep``    3 entries, 2 lines, 3 lines sent, 2 buffers  1,201,113  123 s
   =======================  ===========================================  =========  =====

Review
------

The changed documents were reviewed before the RTL by a reviewer who had no
part in them (design review, section 3). Two high findings changed the
design: the held head of a string made every later string wait for a second
ownership latency (T1), and lines of strings not yet open could use only one
of two grant buffers (T2). T2 was fixed with a third buffer. T1 was left for
the throughput attempts, with its rate stated.

RTL and bench
-------------

The tracker counts each string slot's lines not yet granted, from the slot
in the tag, and sends the open slots to the banks on ``wo_open``. A bank
offers only owned lines of open strings for write-out, and a read for
ownership of a string that is not open only while fewer than two of its
three buffers are held by such lines. The bench checks every beat against
the grants of every older string, and its test ``order`` returns grants
newest first, with the reader case and both review cases of T3.

.. table:: Before and after

   ====================================  ===============  ========
   Figure                                Frozen RTL       After
   ====================================  ===============  ========
   order faults in test ``order``        522              0
   bench runs passing                    12 of 12         12 of 12
   ``FIGURE lines_per_cycle``, workload  0.960            0.227
   partition cells at synthesis          16,873           19,338
   partition flops at synthesis          5,184            5,834
   partition setup slack at synthesis    +5.9 ps          +33.0 ps
   top cells at synthesis                21,793           23,405
   top setup slack at synthesis          +19.2 ps         +12.6 ps
   ====================================  ===============  ========

The 522 order faults were counted by running the new test on the RTL before
the change, where every other run also fails the order check. Each new RTL
assertion (buffer limit, open beats, grant counts, open head slot) fired once
on a broken copy, and the bench's order test failed with ``wo_open`` forced
to all ones. Eleven of thirteen hand-made mutants of the order logic were
killed by the test ``order``. The two survivors (a slot counted granted
through before it is cut, and a free slot counted open) look equivalent by
the arguments of section 4.12 but were not proved so.

The throughput fell to 0.227 lines a cycle, as finding T1 predicted (about
0.26): strings that share boundary lines finish two per ownership latency.
The throughput attempts follow in the next run records.
