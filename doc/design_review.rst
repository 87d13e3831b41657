.. ===========================================================================
.. design_review.rst : review findings and their coverage
.. ===========================================================================

=========================
Banteng-FSE design review
=========================

1 Plan review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. Each finding below gives the failing case,
its severity, the fix that the specification carries, and the test or run
that covers it. Test names are runs of the top-level testbench
(``+test=NAME``).

.. table:: Findings of the plan review

   ===  ========  ======================================================  =====================================================  =============================================
   Id   Severity  Failing case                                            Fix                                                    Covered by
   ===  ========  ======================================================  =====================================================  =============================================
   R1   high      String A's tail and string B's head share line X.       Same-line compare in the bank at allocation, in the    message model; bench ``shared``, both grant
                  B's request leaves before the bank's compare answers,   same cycle that the entry is written, so no line in    orders
                  so two read-for-ownership requests for X are out and    flight escapes it. The younger entry is held until
                  one write-out overwrites the other's bytes.             the older one has left the write-out port.
   R2   high      Back-to-back 1,000-byte fills share a line at seven     The matching line gets its own entry with its request  bench ``workload`` (back-to-back unaligned
                  of eight boundaries. Stalling the splitter costs        held. The splitter carries on.                         strings), goal ``bench_lines_per_cycle``
                  about 240 cycles per string.
   R3   high      A hit OR chain with a register in every column takes    The eight registered bank hits are ORed along the      bench assertion on every snoop; ``snoop``
                  seven cycles from column 1 to the response.             spine into the response register in one cycle.         hits in each bank
   R4   high      Write-out OR stages pipelined per column let beats      No registers between the bank write-out registers and  bench scoreboard of every beat at full
                  granted in consecutive cycles reach the port together.  the port register. Equal latency in every bank.        rate; RTL assertion of one driver a cycle
   R5   medium    Bank from line bits [8:6] alone: 12-line strings at     Bank is bits [8:6] with bit 2 inverted on odd page     bench ``workload`` (strided case)
                  4 KB pitch give banks 0 to 3 two lines each, about      parity (specification section 4.2), which also keeps
                  0.86 lines a cycle.                                     continuous strings at one bank every eight cycles.
   R6   high      The L2 grants X and snoops it a cycle later. The        A hit on a requested entry marks it, and a grant on a  pipeline model; bench ``snoop`` (grant then
                  snoop reaches the bank first and misses, or hits with   marked entry is handled as a hit on an owned line.     snoop within the grant-bus depth)
                  nothing given up.
   R7   high      A reset of the engine alone mid-traffic leaves stale    The L2's side resets with the engine. Transfers are    bench ``reset`` (mid-traffic reset, access on
                  grants and credits, and drops a snoop in the first      gated by the reset stages and ``l2_link_ready``.       every port in the first cycle after it)
                  cycle after reset.
   R8   high      All entries owned with no data. A snoop gives up        A line is sent to its bank only with its data, so an   message model; bench ``shared`` (slow store
                  line 0, its entry is reused by line 256, and the        owned line can always be written out whole and no      data, fast grants, full banks)
                  engine deadlocks.                                       give-up exists.
   R9   medium    At SS in ``func_aged`` the SRAM is derated only by      Grade row for the SRAM: late 1.166 at SS in the aged   grade script; aged timing report of a path
                  the typical-view 10%.                                   modes, 1.10 elsewhere, early 0.90.                     from the SRAM
   R10  high      Registers in every column on the buses put the top at   Buses cross the spine in one cycle with no registers.  first synthesis of the top; placed timing
                  21,000 to 23,000 cells.                                                                                        of the spine crossings
   R11  medium    Beside the keep-out an 88 um spine has too few          Spine 104 um, M6 straps across it at about twice the   top global route at the keep-out
                  tracks for 1,800 bus wires.                             partitions' pitch.
   R12  medium    Partition flops lag the top's by their insertion        Top tree balanced against each partition's insertion   flat timing, hold at FF in ``func_aged``
                  delay, and about 1,100 inputs a bank fail hold.         delay from its timing view at each corner.
   R13  medium    A 120 x 92 um partition is at 53% before taps, tree     Partition 126 x 94 um from the expected final area,    utilization script on the final layout
                  and repair.                                             resized after trial synthesis.
   ===  ========  ======================================================  =====================================================  =============================================

2 Second review
===============

A second review read the plan and the requirements again and worked six more
cases through them. Each held against the plan. The table gives each case, its
severity, the change in the specification, and the test that shows it.

.. table:: Findings of the second review

   ==  ========  =====================================================  =====================================================  =========================================
   Id  Severity  Failing case                                           Fix                                                    Covered by
   ==  ========  =====================================================  =====================================================  =========================================
   S1  high      An ownership-only line is granted before its store     A line is sent to its bank only with its data, so it   bench ``snoop`` with an L2 model that
                 data arrives. A snoop makes the engine give it up      is requested only once the data is in the bank.        invalidates its own copy while the engine
                 with no byte enabled, and the line's old contents      A hit on an owned line writes the whole line out.      owns a line
                 are lost.
   S2  high      A short string falls back while an older string's      A fallback is answered only after every older line     bench ``fallback``
                 line waits for its grant. The core's ordinary store    has left the write-out port, and younger strings
                 is then overwritten by the older string's write-out.   accepted meanwhile fall back with reason ``order``.
   S3  high      An interrupted copy has lines allocated ahead of the   No line is allocated ahead of its data, so every line  bench ``interrupt``
                 data. The core sends no more data and the interrupt    sent completes. Unused store data is discarded.
                 hangs.
   S4  high      A snoop hit on a line without a grant makes the L2     The L2 waits on a hit only if it granted the line      bench ``snoop`` (L2 model with the wait
                 wait for a write-out that needs the grant. A hit       before sending the snoop and has not received the      rule, both races)
                 racing a leaving write-out makes it wait for a second  write-out since.
                 one.
   S5  high      The exclusive OR bank order sends lines 31 and 32 of   Bank order of R5, which visits each bank every eight   bench ``workload``
                 a page to one bank in consecutive cycles and shortens  cycles inside a page and at most four cycles off at
                 entry reuse to 249 cycles.                             a page end.
   S6  high      Two read-for-ownership grants reach one bank in        Two grant buffers in each bank. A read for ownership   bench ``shared`` (back-to-back grants to
                 consecutive cycles. The bank has nowhere to keep the   is requested only with a free buffer, reserved until   bank)
                 second line's grant data.                              its line has left the write-out port.
   ==  ========  =====================================================  =====================================================  =========================================

3 Review of the order between strings
=====================================

A fault was found by reasoning after the RTL freeze: a later string's line
could be written out while an earlier string's line still waited for its
grant, so that a reader on another core saw the later store and then the
earlier line's old data. The requirements and the changed specification
(section 4.12) and interface description (section 5.4) were then reviewed by
a reviewer who had no part in the change, before the RTL. Its cases are below
with the change that followed. The message model's reader and order check
(specification, section 4.11) cover the fault itself.

.. table:: Findings of the order review

   ==  ========  =====================================================  =====================================================  =========================================
   Id  Severity  Failing case                                           Fix                                                    Covered by
   ==  ========  =====================================================  =====================================================  =========================================
   O1  high      S2's line is granted and written out while S1's line   A beat leaves ``l2_wr_`` only when every line of       message model (reader, order check,
                 waits for its grant. A reader sees S2's store, then    every older string is granted or has left. Open        faulted model without the rule); bench
                 S1's line without its store.                           strings are sent to the banks on ``wo_open``.          order check on every beat, test ``order``
   T1  high      Strings that share every boundary line. The held head  None in this change. The specification,                bench ``workload`` figure; listed as a
                 of each string needs a second ownership latency, and   section 4.8, gives the rate. A coalesced               miss of the throughput goal
                 the order rule makes the next string wait for it, so   line is a throughput attempt.
                 31-line strings run near 0.26 lines a cycle.
   T2  high      Lines of strings that are not open may hold only one   Three grant buffers in each bank, at most two held by  bench ``workload`` and ``shared``
                 of two buffers, which halves the read-for-ownership    lines of strings that are not open.
                 capacity (0.68 lines a cycle for 32-line strings).
   T3  medium    A pick followed by the open filter deadlocks or lets   Offers filter first and pick after (specification      bench ``order``; RTL assertions of the
                 a later line leave (an RFO entry behind the pointer;   section 4.11). ``slot_req`` and ``slot_urgent`` come   buffer limit and of open beats
                 a marked line of a string that is not open).           from eligible entries alone.
   T4  medium    The L2 waits on a hit of a string that is not open,    Integration condition in interface section 5.4: the    not testable in the engine; stated
                 whose older string may need another agent that in      coherence protocol lets a snoop answer wait on the
                 turn waits on this L2.                                 same L2's ownership requests.
   T5  medium    The slot hold-back rule has no data condition. A copy  A slot is held back only for a line whose store data   bench ``interrupt`` and ``copy`` (slow
                 whose source beat waits on a line owned in the held    is complete.                                           store data)
                 bank never gets its data.
   T6  medium    A load after a string store to a line not yet granted  Interface section 5.4: the core holds loads that       not testable in the engine; stated
                 returns old data.                                      overlap a string in flight until its response.
   T7  low       Rows of interface section 6 still wrote marked lines   Rows changed, and rows added for a reused slot and     review of the table
                 out next regardless of order, and two meetings had no  for the last grant meeting a slot request.
                 row.
   T8  low       The models did not cover the new rules.                The message model has the reader, the order check,     ``make model``, ``make model-mutants``
                                                                        the rule and faulted models (no rule, L2 that stops
                                                                        granting, buffer for any string).
   ==  ========  =====================================================  =====================================================  =========================================

Cases that held under the review: a stale ``wo_open`` bit at slot reuse, the
lag of ``wo_open``, a string still being cut, a reader that sees new then old,
interrupts, fallbacks, all 32 slots in use, a bank full of later strings'
entries, credits, reset, the release and allocation of one address in one
cycle, the bank's pin count with the new ports (1,843) and the snoop
response time.

The first throughput attempt (specification, section 4.8) changed the
architecture again: a line that shares its address with an older string's
line is no longer held until the older line has left, and the L2 defers its
grant instead. A second review of that change, under the same terms, found
the cases below. The fixes it proposed were taken into the specification and
the interface description before the RTL.

.. table:: Findings of the review of shared lines

   ==  ========  =====================================================  =====================================================  =========================================
   Id  Severity  Failing case                                           Fix                                                    Covered by
   ==  ========  =====================================================  =====================================================  =========================================
   U1  high      Requests for one line can reach the L2 out of string   A younger copy waits until the older copy's request    message model; bench ``shared`` and
                 order. The younger copy is granted first, cannot be    has been taken. The L2 grants one line's requests in   ``order``
                 written out before the older string opens, and the     the order taken, each after the previous write-out.
                 older copy waits for its write-out: deadlock.
   U2  high      Repeated fills of one buffer leave up to 248 requests  The L2 keeps every request it has taken, up to one     interface section 5.1; bench L2 model
                 deferred at the L2, which the interface did not size.  for each entry of the engine.
   U3  medium    A shared pair of ragged lines holds two grant buffers  A younger copy is requested ownership only and         bench ``workload`` figure
                 of strings not yet open, one pair a bank at a time,    written out with its own byte enables, so it needs
                 about 0.55 lines a cycle for two fills a page.         no buffer.
   U4  medium    Throughput depends on how soon the L2 grants a         The L2 grants within 30 cycles of the older            bench L2 model
                 deferred request, which was not bounded.               write-out once the request's ownership time is past.
   U5  medium    A reset leaves deferred requests at the L2, which can  The L2 drops deferred requests and grant records at    bench ``reset``
                 block the line for ever or land on a reused tag.       reset.
   U6  low       Rows of interface section 6 named the held scheme,     Rows rewritten and added.                              review of the table
                 and five meetings had no row.
   U7  low       The models did not cover the L2's new duty.            The message model's L2 defers as specified.            ``make model``, ``make model-mutants``
   ==  ========  =====================================================  =====================================================  =========================================


4 Review of combined boundary lines
===================================

Release 1.0 missed the throughput goal because a line that two strings share
made two entries, two requests and a younger copy that held its entry past
the budget. The revision sends such a line once, as a combined line
(specification, section 4.13). The revision was reviewed first against the
plan, with the findings V1 to V4. The specification and the interface
description were then written, and reviewed under the same terms by a
reviewer who had no part in the change and had only the requirements and the
two documents, with the findings W1 to W4. W5 was found by reasoning on the
fix of W1. Every fix below was taken into
the documents before the RTL was judged.

.. table:: Findings of the review of combined lines

   ==  ========  =====================================================  =====================================================  =========================================
   Id  Severity  Failing case                                           Fix                                                    Covered by
   ==  ========  =====================================================  =====================================================  =========================================
   V1  high      String ``k`` covers lines A, B and C and ends inside   The combined line is the later string's first line     message model with a combined line and
                 C, and ``k + 1`` starts in C. Treated as ``k``'s last  for the order rule. It is written out only once every  the reader; bench order check on every
                 line, C leaves once ``k`` is open while B is only      line of ``k`` is granted, and counts toward ``k``'s    beat; combined line with an earlier line
                 requested, and a reader sees ``k + 1``'s bytes in C,   response.                                              of ``k`` granted last
                 then old data in B.
   V2  high      Back-to-back 6-line fills keep all 32 slots live. The  Combine only when a slot is free for ``k + 1``.        bench: short strings that fill every slot
                 slot index for ``k + 1`` wraps onto the oldest live                                                           with shared lines
                 string, whose response is lost.
   V3  high      ``k + 1`` falls back as short or faulted. Its head     Combine only when ``k + 1`` has no fallback reason.    bench: shared line followed by a short, a
                 bytes leave inside the combined line, and the core                                                            faulted and a non-write-back string
                 then stores them again.
   V4  medium    In partial mode a ragged combined line is requested    Combine only when both strings carry the same          bench: partial mode with shared lines and
                 for ownership with 64 byte enables. A configuration    ``PARTIAL`` setting. In partial mode request           a packet that changes it between them
                 packet between the strings is not seen by the          ownership only with byte enables on the union.
                 splitter's look-ahead.
   W1  high      ``k`` is L0 and part of L1, ``k + 1`` the rest of L1   The combined line counts among ``k``'s lines not yet   message model; bench: the combined
                 and L2. Counted as not granted in ``k + 1``'s slot     granted, with ``k``'s slot, and its entry reads the    line's grant held back while the other
                 alone, the combined line C lets ``k`` be granted       next slot's open bit for its write-out. ``k`` is       lines are granted, with the order check
                 through while C waits for its grant, so L2 leaves and  granted through only once C is granted.                on every beat
                 a reader sees L2 new and L1 old.
   W2  medium    With a low ``SHORT_LEN``, a one-line ``k`` has no      Never combine when ``k``'s last line is also its       bench: one-line strings with shared lines
                 slot yet, so combining needs two slots while one is    first.                                                 and every slot live
                 checked. The second lands on a live slot.
   W3  medium    Back-to-back copies of ``n`` lines that share every    Specification, section 4.13, gives the bound of        bench ``workload`` (fills); the bound
                 boundary need ``n`` beats for ``n - 1`` lines, so the  ``(n - 1) / n`` for such copies and limits the claim   for copies is stated
                 claim of no lost cycle does not hold for copies.       of no lost cycle to fills.
   W4  low       The interface text gave two copies after an            Interface description, section 4.1, gives the          bench: shared-line cases for each row
                 interrupt or a fallback, where there are none or one,  outcome of each case in a table.
                 and did not list a copy pair that reads four beats.
   W5  high      Found by reasoning after the review. A ragged          A combined line is requested ownership only. With the  message and pipeline models with a
                 combined line requested for ownership holds its        fix of W2 it always covers its line whole, so it is    combined line; bench kind and byte
                 buffer until the later string opens. With two buffers  written out with all 64 byte enables and holds no      enables of every combined line
                 of its bank held by lines of later strings, the        buffer.
                 earlier string's ragged head in the same bank never
                 gets a buffer, and nothing opens.
   ==  ========  =====================================================  =====================================================  =========================================

Cases that held under the second review: adjacent and overlapping fills, a
gap, byte enables with and without ``PARTIAL``, a configuration packet
between the strings, every fallback reason, an interrupt in the cycle of
``k``'s last line and after the combined line, grants and snoops before and
after the combined line's grant, the slot ring's wrap from 31 to 0, credits,
entries and grant buffers, the SRAM spacing and look-ahead, and reset in
mid-traffic.


5 State of the findings
=======================

The table below gives the state of each finding and the run that shows it.
Run numbers refer to the run records.

.. table:: State of the findings

   ====  ======  ==========================================================================
   Id    State   Evidence
   ====  ======  ==========================================================================
   R1    held    message model (runs 05, 20); bench ``shared`` and ``deferred`` pass (run 23):
                 a younger copy is requested after the older one and granted after its
                 write-out
   R2    held    the throughput run gives 1.0 lines a cycle on seeds 1 to 8, every line of the
                 window sent in its cycle (run 28)
   R3    held    the snoop assertion holds on every snoop of every run; hits in all eight banks
   R4    held    every beat scoreboarded at full rate; the RTL's one-driver assertion holds
   R5    held    the strided case (40 strings at a 4 KB pitch) lies inside the measuring
                 window, where the trace shows a line sent in every cycle (run 28)
   R6    held    pipeline model (run 05); bench ``snoop`` grant-then-snoop cases pass
   R7    held    bench ``reset`` passes with pulses of 1, 2 and 5 cycles in mid-traffic
   R8    held    message model (run 05); bench ``shared`` full-bank case passes
   R9    held    the aged SS report of a path from the SRAM shows 254.2 ps for 218.0 ps (1.166)
   R10   open    no spine registers, but the top synthesizes to 30,479 cells against 17,000,
                 the second path of the aligner included (run 37)
   R11   open    209 gcells over capacity after repair on the top's global route (run 37);
                 detailed routing ends with no violation
   R12   held    flat timing across the hierarchy at FF in ``func_aged`` and ``shift_aged``:
                 hold +8.8 ps over all paths and inside, +50.9 ps into and +64.9 ps out of
                 the partitions, +11.3 ps on the top's own (run 37)
   R13   held    the outline sized again from the netlist of release 1.1 puts the final
                 layout at 52.67% (runs 29 to 33) and 52.66% (runs 34 and 37)
   S1    held    bench ``snoop`` with the L2 model's poisoned copies passes
   S2    held    bench ``fallback`` passes, reason 7 included
   S3    held    bench ``interrupt`` passes with slow store data
   S4    held    bench ``snoop`` with the wait rule passes both races
   S5    held    see R5
   S6    held    bench ``shared`` read-for-ownership bursts to every bank pass
   O1    held    message model with the reader (run 20); bench order check on every beat and
                 test ``order`` pass, 522 faults on the RTL before the rule (run 20)
   T1    held    younger copies (run 23): 0.227 to 0.948 lines a cycle; combined lines and a
                 fourth grant buffer (run 28): 1.0 on seeds 1 to 8
   T2    held    three grant buffers; the bench checks that at most two hold lines of strings
                 not open (run 20)
   T3    held    bench ``order`` review cases (a) and (b) pass; RTL assertions of the buffer
                 limit and of open beats fired on broken copies (run 20)
   T4    stated  integration condition in the interface description, section 5.4; not
                 testable in the engine
   T5    held    hold-back needs the next line's data; no directed test of a copy whose source
                 waits on a line owned in the held bank
   T6    stated  core duty in the interface description, section 5.4; not testable in the
                 engine
   T7    held    interface section 6 rewritten
   T8    held    message model (run 20)
   U1    held    bench checks the request order of every line; faulted models of request and
                 grant order fail (run 23)
   U2    stated  interface section 5.1; the bench's L2 keeps every request (run 23)
   U3    held    bench checks the kind and byte enables of every younger copy (run 23)
   U4    held    the bench's L2 grants 1 to 20 cycles after the older write-out, at most 24
                 seen (run 23)
   U5    held    bench ``reset`` with a deferred copy at the L2, then a request for its line
                 in the first cycle (run 23)
   U6    held    interface section 6 rewritten
   U7    held    message model's L2 defers as specified (run 23)
   V1    held    bench ``boundary_order``: an earlier line of the first string granted last,
                 the combined line waits; a combined entry that reads its own open bit
                 fails the order check (run 28)
   V2    held    bench ``boundary_order``: 40 short strings with every slot live and a
                 combined line in flight (run 28)
   V3    held    bench ``boundary``: a shared line before a short, a faulted and a
                 non-write-back string, fill and copy, gives one write (run 28)
   V4    held    bench ``boundary``: a packet that turns ``PARTIAL`` over between two
                 strings gives two copies (run 28)
   W1    held    bench ``boundary_order`` holds the combined line's grant back; a slot
                 granted through one line early fails the order check (run 28)
   W2    held    bench ``boundary``: a one-line string and the next give two copies; a
                 splitter that combines them fails (run 28)
   W3    stated  specification, section 4.13, gives the bound for copies; the throughput
                 run has no copies that share lines, so it was not measured
   W4    held    interface section 4.1 gives a table of outcomes; the bench classes every
                 shared line by it (run 28)
   W5    held    every combined line is checked whole, ownership only and with 64 byte
                 enables; planted faults of kind and byte enables fail (run 28)
   ====  ======  ==========================================================================
