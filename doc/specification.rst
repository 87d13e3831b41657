.. ===========================================================================
.. specification.rst : Banteng-FSE design specification
.. ===========================================================================

================================
Banteng-FSE design specification
================================

1 Design
========

Banteng-FSE is the fast string-store engine between the store pipeline of an
x86-class core and its private L2. It takes a decoded fill or copy-store
operation with its physical page base and memory type, cuts the string into
64-byte lines, owns each line through the L2 and writes it out whole, at one
line per cycle. It is closed on ASAP7 at 1.0 GHz on the 10-year, 105 C
automotive and industrial grade.

The engine is a top level, ``fse_top``, holding eight hardened copies of one
partition, ``fse_bank`` (instances ``u_bank0`` to ``u_bank7``). Each bank
buffers ``LINES_PER_BANK`` lines (32 planned, 24 to 32 accepted) in one
``fakeram7_64x256`` behind the wrapper ``fse_sram``. Ports, registers and
ordering rules are given in the Banteng-FSE interface description, and are not
repeated here.

2 Clocks, reset, modes and grade
================================

2.1 Clocks and modes
--------------------

There is one functional clock, ``clk`` at 1.0 GHz. The test clock ``tclk`` at
100 MHz reaches the registers only through the clock mux wrapper
``fse_clock_mux`` at the top's west edge, selected by ``test_mode``. The
partition's clock port is ``clk`` at every mode, and in the shift modes the
clock on it is named ``tclk``.

.. table:: Modes

   ===============  ===============  ======================  ===============
   Mode             Clock defined    Case analysis           Grade
   ===============  ===============  ======================  ===============
   ``func_aged``    ``clk``, 1.0 ns  test_mode 0, scan_en 0  aged, main mode
   ``func_fresh``   ``clk``, 1.0 ns  test_mode 0, scan_en 0  fresh
   ``shift_aged``   ``tclk``, 10 ns  test_mode 1, scan_en 1  aged
   ``shift_fresh``  ``tclk``, 10 ns  test_mode 1, scan_en 1  fresh
   ===============  ===============  ======================  ===============

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode. Every
port has a minimum delay of 0 ps. In the shift modes every port has 4.0 ns of
the 10 ns period outside the block.

2.2 Reset
---------

``rst_n`` is active low and synchronous to ``clk``. It takes the west-edge
reset stage down in the cycle in which it is first sampled low, and the west
stage holds reset for at least six cycles, so a pulse of one cycle resets the
whole engine. The reset then passes a pipeline of fixed depth along the
spine, one register a column, and the east-edge stage follows the west stage
across the spine and leaves reset after the last column. ``l2_link_ready`` is
one register behind the east stage. For a one-cycle pulse first seen at edge
``c`` the west stage is low from ``c + 1`` to ``c + 7``, the east stage from
``c + 2`` to ``c + 12`` and ``l2_link_ready`` from ``c + 3`` to ``c + 13``.
``req_ready`` and ``sd_ready`` are low from ``c + 1`` to ``c + 8`` and high
again from ``c + 9``. For a reset that holds ``rst_n`` low over several edges,
the stages fall as for a pulse at the first low sample, and every release
counts from the last low sample ``d`` (``req_ready`` and ``sd_ready`` at
``d + 9``, ``l2_link_ready`` at ``d + 14``). Every register that holds
protocol state is reset. Data registers (lines, grant buffers, SRAM contents)
are not, because nothing reads them before they are written.

2.3 Grade
---------

The grade set-up script builds the grade from the installed kit at build time
and only tightens it. The SDC of each level reads the mode and corner that
sign-off passes and applies the derates below. Aging never takes credit on an
early path, so the aged modes are never easier than the fresh ones.

.. table:: Derates by mode and corner

   =======================  ======  =================  ==================  ===========  ============
   Mode                     Corner  Data cells late /  Clock cells late /  Nets late /  SRAM late /
                                    early              early               early        early
   =======================  ======  =================  ==================  ===========  ============
   func_aged, shift_aged    SS      1.113 / 0.95       1.113 / 0.95        1.05 / 0.95  1.166 / 0.90
   func_aged, shift_aged    FF      1.05 / 0.95        1.092 / 0.95        1.05 / 0.95  1.10 / 0.90
   func_fresh, shift_fresh  SS, FF  1.05 / 0.95        1.05 / 0.95         1.05 / 0.95  1.10 / 0.90
   =======================  ======  =================  ==================  ===========  ============

The factor 1.113 is the 5% OCV times the 6% end-of-life derate, and 1.092 is
the OCV times the 4% slower aged clock cells. The SRAM has a typical view
only, so it carries 10% in place of 5%, and 1.166 is 1.10 times 1.06. Timing
figures through the SRAM are estimates. The grade also sets a maximum
transition of 120 ps on data nets and 70 ps on clock nets at every corner, and
the clock trunk layers: M6 and M7 at the top, M5 and M6 in the partition.

3 Interfaces
============

The ports are grouped by interface, with the budgets below in the functional
modes. Drivers are ``BUFx4_ASAP7_75t_R`` and loads 5 fF. Port budgets count
from the mean clock arrival at the registers.

.. table:: Port budgets

   ==================  ====  =========  ====================
   Prefix              Edge  Direction  Input / output delay
   ==================  ====  =========  ====================
   ``req_``, ``sd_``   west  in         400 / 400 ps
   ``rsp_``            west  out        400 ps
   ``intr_``           west  both       450 / 450 ps
   ``l2_req_``         east  out        500 / 500 ps
   ``l2_gnt_``         east  in         500 / 500 ps
   ``l2_wr_``          east  out        500 / 500 ps
   ``snp_``            east  both       550 / 450 ps
   ``l2_link_ready``   east  out        500 ps
   clock, reset, test  west  in/out     400 / 400 ps
   ==================  ====  =========  ====================

Every port is registered inside the block, so a budget leaves at least 450 ps
of the period for the port's own wire and register.

4 Operation
===========

4.1 Units
---------

The top holds these units, west to east.

.. table:: Top units

   ===================  ======================================================================
   Unit                 Function
   ===================  ======================================================================
   ``fse_intake``       request and store-data ports, packet decode, configuration registers,
                        fallback decision
   ``fse_aligner``      builds each destination-aligned line: fill pattern replication, copy
                        data rotation across two source beats, and the next string's first
                        line beside it for a combined line
   ``fse_splitter``     cuts the string into lines and marks head, interior and tail, and
                        combines a tail line with the next string's head line (section 4.13)
   ``fse_tracker``      dispatch of lines to banks, request and write-out arbitration, grant
                        routing, credits, entry and grant-buffer accounting, SRAM spacing
   ``fse_checkpoint``   string slots, outstanding line counts, responses, interrupt, restart
                        point
   ``fse_snoop``        snoop input register, broadcast, OR of bank hits, response register
   ``fse_spine_stage``  one per column: the column's repeaters and its gates of the write-out,
                        request and hit OR chains, with no registers
   ===================  ======================================================================

Each bank holds these units.

.. table:: Bank units

   ====================  =======================================================================
   Unit                  Function
   ====================  =======================================================================
   ``fse_bank_entries``  state, line address, byte-valid mask, string slot and links of each
                         entry, in flops; request and slot selection
   ``fse_bank_compare``  the snoop compare and the allocation compare against every entry
   ``fse_bank_write``    takes an arriving line and writes it to the SRAM as two words
   ``fse_bank_drain``    grant buffers, SRAM read, merge under the byte mask, write-out register
   ``fse_sram``          wrapper of ``fakeram7_64x256``; line n is words 2n and 2n+1
   ====================  =======================================================================

4.2 Bank selection
------------------

The bank of a line is line address bits [2:0] (byte address bits [8:6]) with
bit 2 inverted when the page number (byte address bits [39:12]) has odd
parity. Consecutive lines inside a page therefore visit the eight banks in
turn, and a continuous string visits each bank every eight cycles, except at a
page end, where a bank may be visited four cycles early or late. Strings at a
pitch of a power of two pages alternate between the two halves of the bank
order, so strided short strings spread over all banks. The exclusive OR of
three-bit groups that the plan first proposed was dropped, because lines 31
and 32 of a page then go to one bank in consecutive cycles.

4.3 Line flow
-------------

A string is cut into lines in address order, one line a cycle. A line is sent
to its bank only together with its data, so store data that is slow stalls
the splitter and never leaves an owned line without data. The tracker sends a
line to bank ``b`` when the bank has a free entry, when bank ``b``'s SRAM is
free in the next two cycles, and when the line's string has a slot. The line
travels on the intake bus with its address, kind, first and last byte and
string slot.

The bank takes the line into its lowest free entry and writes its data into
SRAM words ``2e`` and ``2e+1`` in the next two cycles. In the same cycle it
compares the line address with every valid entry. With no match the entry
waits to send its request. With a match the line is a younger copy of the
line, such as a boundary line of back-to-back strings that could not be
combined (section 4.13). It is requested
ownership only, whatever its kind, and written out with byte enables on its
own bytes, so it needs no grant buffer. If the youngest matching entry has
not yet sent its request, the new entry is held and records it, and it waits
until that request has been taken, so that the requests for one line leave
in string order. The L2 grants the younger copy only after it has received
the older write-out (interface description, section 5.1), so write-outs of
one address leave in string order and the younger copy never waits a second
ownership latency.

The bank offers one waiting request of each kind to the tracker. The tracker
takes one request a cycle over all banks, in round-robin order, while it holds
an ``l2_req_`` credit. A read-for-ownership request is taken only while its
bank has a free grant buffer, which it then reserves until that line's beat
has left ``l2_wr_``. The chosen bank drives the request on the request chain
with its entry and string slot, and the tracker forms the tag from those and
the bank it chose.

The grant is routed by its tag's bank. An ownership-only grant makes the entry
owned. A read-for-ownership grant also writes its data into the reserved
buffer. An owned entry asks for a write-out slot once its string is open
(section 4.12). The tracker grants one slot a cycle while it holds an
``l2_wr_`` credit, and never in a cycle that would break the SRAM spacing
of section 4.5. It takes a bank with a snoop-marked line first, then one
with two or fewer free entries, then one with more than one owned line, and
then any, searching down from the bank after the next line's, or from the
bank below the last one granted when no next line is known. While a next
line is known, a bank with two or fewer free entries goes ahead only as the
first bank searched or the fourth below it. The tracker counts a bank's
owned lines from the grants it routes, and a grant presented on ``l2_gnt_``
counts from the first slot decision that a write-out credit presented in
the same cycle allows. The bank reads the line's two
words, merges grant data into the bytes outside the mask for a read for
ownership, and places the beat in its write-out register. Bytes without a byte enable are
written as zero. Every bank has the same latency
from slot grant to the ``l2_wr_`` port register, and gates its write-out
register to zero unless it is driving a beat, so the eight banks meet in an OR
chain along the spine. The tracker releases the entry, counts it free and
returns the string's count once the beat is in the port register.

4.4 Entry states
----------------

Each entry holds the state below, the line address (34 bits), the byte-valid
mask, its kind, whether it is a younger copy, whether it is a combined line,
its string slot (5 bits), a snoop mark, the older entry it waits on while held, and the grant buffer it
uses. The bytes of a string are contiguous inside a line, so the mask is held
as the first and last valid byte (12 bits) and decoded to 64 bits at the
drain.

.. table:: Entry states

   =========  =========================================  =============================
   State      Meaning                                    Leaves on
   =========  =========================================  =============================
   free       unused                                     a new line
   held       its older copy's request not yet taken     the take of that request
   waiting    request not yet sent                       the tracker takes the request
   requested  request sent, no grant yet                 the grant
   owned      grant in, line ready for write-out         a slot grant
   draining   being read and written out                 release by the tracker
   =========  =========================================  =============================

A snoop hit sets the mark on an entry in any state but free. An owned entry
with the mark is urgent, so it is offered for a slot first once its string is
open.

4.5 SRAM spacing
----------------

A line arriving at a bank and a slot grant each use the bank's SRAM for the
two cycles after the bank registers them. The tracker therefore makes at most
one dispatch or slot decision for a bank in any two consecutive cycles, and it
looks at the next line's bank one cycle ahead so that a slot grant never
blocks a line. In steady streaming a bank takes one line in and one out every
eight cycles, which uses four of its eight SRAM cycles.

4.6 Snoop path
--------------

The snoop path has a fixed length and never waits on another request. The
snoop is registered at the east edge (cycle 0), broadcast to the bank input
registers (cycle 1), compared there with every valid entry and reduced to one
registered bank hit (cycle 2). The eight bank hits are ORed along the spine
into the response register (cycle 3), and the response is at the port for the
L2 to sample at the end of cycle 3, four cycles after the snoop was presented
and one inside the bound of five.

4.7 Strings and the checkpoint
------------------------------

Each string in flight holds one of 32 string slots from its first line
until its response. Slots are taken in a ring, so the slot after a string's
own belongs to the next string that takes one, which is the next string for
a combined line. After a reset the first string takes slot 0. A slot
counts the string's lines that have been sent to a bank and have not yet
left ``l2_wr_``. A combined line
counts in both its strings' slots. Responses leave in request order. The
committed progress of a stopped string is the end of its last line sent, since
every line sent is written out. A fallback waits at the head of the splitter
until every slot is empty.

4.8 Throughput and entry budget
-------------------------------

Throughput is one line a cycle while no bank takes more than
``LINES_PER_BANK`` lines within one entry's time in the engine (the ownership
latency plus 24 cycles), and no more ragged lines of strings that are not yet
open than its three grant buffers for them can hold over that time (section
4.12), as strings that follow one another without a gap do. Streams with gaps
between strings put more lines into some banks, and the splitter then waits
for an entry or a buffer.

With ownership returning after ``7 x LINES_PER_BANK`` cycles, each bank
takes one line every eight cycles, so an entry is reused after
``8 x LINES_PER_BANK`` cycles and has ``LINES_PER_BANK`` cycles for its time
inside the engine. Four of those are lost to the bank order at a page end
(section 4.2). The table below gives the reference pipeline's time inside
the engine.

.. table:: Entry time inside the engine

   =============================================  ======
   Step                                           Cycles
   =============================================  ======
   dispatch to entry written and request offered  3
   request chain to ``l2_req_`` port              3
   ``l2_gnt_`` port to owned entry                3
   slot request and grant                         2
   slot grant to ``l2_wr_`` port register         6
   release                                        1
   total                                          18
   =============================================  ======

At 32 lines a bank the budget is 32 - 4 = 28 cycles against 18. At 24 it is
20 against 18. The RTL takes 24 cycles for every line of the throughput
run: 8 from dispatch to the ``l2_req_`` port, 3 from the grant to the owned
entry, 6 from the open string to the slot grant, 6 to the release and 1
until the entry counts free. The request and the slot each cross the spine
from a bank register to the tracker and back, which costs two and four
cycles more than the reference.

The table below gives the rate of fill streams with credits returned at
once. A spread row is met when the engine takes a line request in every
cycle from the stream's first line to its last, so the core is never held
back, and writes its last line within one entry's time of the last
request (224 + 24 = 248 cycles). Both hold in every spread run of run 40
(seeds 1 to 16, with 150, 300 and 800 fills), whose last write-out leaves
236 or 237 cycles after the last request. The other rows count write-outs over 4,000 cycles late in a
long stream run of run 35 (seed 1). Only the first two rows leave no gap
between their strings.

.. table:: Rate of fill streams

   ==============================================  ==================================  ======================  ==============
   Fills                                           Placement                           Ownership               Lines a cycle
   ==============================================  ==================================  ======================  ==============
   4096 bytes                                      back to back                        at random, 160 to 224   1.0
                                                                                       cycles
   4096 bytes                                      back to back                        at random, 1 to 224     1.0
                                                                                       cycles
   768 bytes (12 lines), line-aligned              each one line after the end of the  224 cycles, in request  0.990
                                                   one before, five to a page          order
   768 bytes from byte 17, ``CTRL.PARTIAL`` set    end to end, every boundary line     224 cycles, in request  0.881
                                                   combined, five to a page            order
   768 bytes from byte 17, ``CTRL.PARTIAL`` clear  as the row above, with the ragged   224 cycles, in request  0.599
                                                   head and tail lines of each page    order
                                                   read for ownership
   ==============================================  ==================================  ======================  ==============

With ownership out of request order, a line can leave only once every line
of the older strings is owned (section 4.12), so the engine writes out in
bursts as strings open. Input runs at one line a cycle and write-out at one
a cycle at most, so the backlog of lines not yet written grows in each
cycle in which no owned line of an open string can take a slot, and never
shrinks while the splitter runs. A window of 4,000 cycles therefore holds
4,000 write-outs less the backlog's growth inside it, and a count below
4,000 does not by itself show a lower rate. In the spread runs of run 40,
every such window from cycle 3,074 to the last request holds 4,000 requests
and 3,997 to 4,000 write-outs. An engine that writes each line as soon as
the order allows, with no other limit, has 3,998 in its lowest window on the
same grants.

A line that two strings share is combined into one line where section 4.13
allows it, which takes one entry, one request and, for a fill, one splitter
cycle. Sent as two lines, it would send two lines to one bank in consecutive
cycles, which the SRAM spacing turns into a lost splitter cycle, and the
younger copy, requested behind the older one and granted after its
write-out, would hold its entry about 30 cycles past the entry budget.
Younger copies remain for the cases that section lists.

A string holds its slot from its first line until its last line has left
``l2_wr_``, which is its length in lines plus about 242 cycles, and longer
when its head line is a younger copy that waits for an older string's tail.
A string whose last line is combined holds its slot until the combined line
has left, as for any line of its own. At one line a cycle, 12-line
strings need 254 / 12, about 21 slots, and 16-line strings whose heads waited
a second ownership latency, as they did before younger copies, needed
500 / 16, about 31. The engine therefore has 32 slots. With eight, a string
of 31 lines that shares its head line held the rate near 0.49 lines a cycle.

A copy whose source covers one line more than its destination needs one beat
more than it writes lines, so the store data port limits such a string to
``n / (n + 1)`` lines a cycle for ``n`` lines.

4.9 Partition boundary timing
-----------------------------

Every bus crosses the spine in one cycle, from a register on one side to a
register on the other. Below, cycle ``n`` is the cycle in which a bank's input
register holds a value, so the top's register held it in cycle ``n - 1``. A
bank's outputs are registered (the request and write-out chains are gated
registers), and the top's registers take them at the end of the cycle in which
they are valid.

.. table:: Bank boundary timing

   ================  =================================================================================
   Input in cycle n  Bank behaviour
   ================  =================================================================================
   ``in_valid``      The line takes the lowest free entry, which the compares see from ``n + 1``. A
                     younger copy is marked from ``n + 1`` and offered for its request one cycle later
                     than another line. An entry released in cycle ``n`` still counts as a match.
                     SRAM word ``2e`` is written at the end of ``n`` and word ``2e + 1`` at the end
                     of ``n + 1``.
   ``slot_grant``    The offered line's words are read at the end of ``n`` and ``n + 1``, and its
                     beat is on ``wo_`` in cycle ``n + 3`` exactly, for one cycle.
   ``rq_grant``      One offered entry of the kind ``rq_grant_rfo`` is on ``rq_`` in cycle ``n + 1``
                     exactly, for one cycle, and becomes requested. A read for ownership reserves a
                     free grant buffer of the bank. An entry held on the taken entry waits to send
                     its request from ``n + 1``.
   ``wo_open``       Slots are offered from ``n + 2`` only for owned entries whose string slot has its
                     bit set in ``wo_open`` as registered in ``n``. Each entry keeps its string's bit
                     in a register of its own, which is taken as 0 in the cycle after the entry is
                     written.
   ``gnt_valid``     The entry becomes owned from ``n + 1``. For a read for ownership the data is
                     written into the entry's reserved buffer at the end of ``n``.
   ``rel_valid``     The entry is freed at the end of ``n``. The freed entry can take a line from
                     ``n + 2``.
   ``snp_valid``     The line is compared with every valid entry as it stands in ``n``, and
                     ``snp_hit`` holds the result in ``n + 1``. Marks are set at the end of ``n``.
   ================  =================================================================================

A line sent with ``in_combined`` keeps a combined flag in its entry, and its beat
carries ``wo_combined``. Its slot for the write-out is offered only while
the bit of the slot after its own is set in ``wo_open``. The bank treats it
like any other line otherwise, and a combined line that matches an older
entry is a younger copy.

The tracker keeps these rules, and the bank relies on them. A bank never
receives ``in_valid`` and ``slot_grant`` in the same or consecutive cycles.
The tracker grants one bank's request, and separately its slot, at most once
in four cycles, because ``rq_pend_own``, ``rq_pend_rfo``, ``slot_req`` and
``slot_urgent`` reflect a grant from ``n + 2``. A read for ownership is granted
only while the tracker counts a free grant buffer in that bank. A buffer is
counted free again when a beat with ``wo_rfo`` reaches the ``l2_wr_`` port
register, and an entry is counted free two cycles after its release is sent.
The bank frees a buffer once the merge has read it. With the tracker's own
registers this gives, from a tracker decision in cycle ``t``: the request in
the ``l2_req_`` port register in ``t + 3``, the beat in the ``l2_wr_`` port
register in ``t + 5``, the release sent in ``t + 6`` and the entry counted free
in ``t + 8``.

4.10 Partition port budgets
---------------------------

Every bank input is launched by a top register, and every bank output is
captured by one, across up to 560 um of repeated spine wire. The partition's
port budgets are sized from that crossing, timed at SS in ``func_aged`` on M4,
the slower of the two bus layers. The crossing has a ``BUFx12f_ASAP7_75t_L``
repeater every 80 um and an LVT flip-flop at the top end, and the request,
write-out and hit chains pass one ``OR3x2_ASAP7_75t_L`` in each of the four
columns. An allowance of 10% covers detours around the keep-out and repeaters
that cannot sit at their ideal places. The crossing is timed with the kit's
Liberty and wire values by ``constraints/spine_crossing.py``, and the table
below adds up its parts.

.. table:: Spine crossing at SS, aged

   ============================  ======  ======
   Item                          Input   Output
   ============================  ======  ======
   top register clock to output  80 ps
   560 um of repeated wire       331 ps  549 ps
   allowance                     33 ps   55 ps
   top register setup                    15 ps
   partition port budget         450 ps  620 ps
   ============================  ======  ======

The output figure includes the four OR stages. In the functional modes every
input of the partition has an input delay of 450 ps and every output an output
delay of 620 ps, counted from the mean clock arrival, with a minimum delay of
0 ps. After the 30 ps setup uncertainty this leaves 520 ps from an input pin to
its register and 350 ps from a register to its output pin. Inputs are driven by
``BUFx4_ASAP7_75t_R``, and each output is loaded with 7 fF, the first 20 um of
spine wire and a repeater's input. In the shift modes every port has 4.0 ns,
as at the top.

4.11 Protocol models
--------------------

The ownership protocol is checked by two Murphi models with ``make model``.
The first model covers the messages between the engine and an L2 that also
serves one other core, whose reads check the order between strings of
section 4.12. The second follows one bank and the tracker's
decisions for it, cycle by cycle. The protocol models' own description gives
their sizes, their checks and what they leave out. The rules below were
settled by them.

A line whose ``in_valid`` reaches its bank in the cycle in which the request
of the youngest entry of its address is taken is a younger copy but is not
held, because that request leaves first. If it were held, the taken entry
would record it as it leaves the waiting state, and nothing would wake it.

The tracker holds a slot back for the bank of the next line only when that
line can be sent in the next cycle, with its store data complete, a free
entry counted in its bank and a slot for its string. A bank full of owned
lines would otherwise never get a slot, and the splitter would stop on its
next line. Without the data condition a copy whose source beat waits on a
line owned in that bank would never get it.

A grant buffer is counted free in the cycle in which the beat with ``wo_rfo``
is in the ``l2_wr_`` port register.

A bank offers its waiting entries of each kind in round-robin order. Each kind
has a pointer to the entry after the one last taken for that kind, and the
offer is the first eligible waiting entry of that kind at or above the
pointer, wrapping past the highest entry. Every ownership-only entry is
eligible. A read-for-ownership entry is eligible when its string is open, or
when its string is not open and fewer than three of the bank's grant buffers
are held by lines whose strings were not open when they were requested
(section 4.12). A slot is offered in the same way from a pointer of its own,
among owned entries of open strings only: to the first marked one if any is
marked, or else to the first one. ``slot_req`` and ``slot_urgent`` are formed
from these entries alone. The entries are filtered first and picked after,
so that a line that cannot go never blocks one that can. The pointers are
reset to entry 0.
A waiting entry is therefore taken within ``LINES_PER_BANK - 1`` takes of its
kind from its bank, and an owned entry of an open string within as many slot
grants, plus one for each marked entry taken before it.

4.12 Order between strings
--------------------------

Every store of an earlier string must be visible before any store of a later
one, and string operations are not reordered with other stores (Intel 64 and
IA-32 Architectures Software Developer's Manual, Volume 3A, section
"Memory-Ordering Model for String Operations on Write-Back (WB) Memory").
Lines of one string may become visible in any order. The L2 grants requests
in any order, so a later string's line can be granted and written out while
an earlier string's line still waits for its grant. A snoop that hits the
ungranted line does not make the L2 wait (interface description, section
5.2), and a reader on another core can then see the later line new and the
earlier line old.

The engine therefore writes a beat out only when every line of every older
string has been granted or has left ``l2_wr_``. A reader that loads a later
string's line and then an earlier string's line finds the earlier line
granted, and its snoop makes the L2 wait for that line's write-out.

The tag carries the string slot, so the tracker counts for each slot the
lines sent to a bank and not yet granted. A slot is granted through once its
string has been cut and that count is zero. A slot is open when it is
occupied and every older occupied slot, counted from the head of the slot
order, is granted through. The oldest slot is always open. The tracker
registers the open slots and sends them to every bank on the shared bus
``wo_open``, and a bank offers for a write-out slot only owned entries of open
strings. A marked entry of a string that is not open waits like the others,
and the L2 waits on it meanwhile. A slot's bit clears when the slot is freed.
A reused slot's first line needs a request and a grant before it is owned,
which takes far longer than the two cycles of the bus, so a stale bit is never
used.

Each bank has four grant buffers (``RFO_BUFFERS``). Lines whose strings were
not open when they were requested hold at most three of them, so one buffer
is always free or held by a line of an open string. Otherwise later ragged
lines could hold every buffer of a bank, owned and not open, while an earlier
string's ragged line in that bank, not yet offered, could never be
requested. With two buffers and this limit at one, a bank could serve only
one ragged line of the later strings at a time, which caps 32-line strings
with ragged ends near 0.68 lines a cycle. A third buffer restored the read
for ownership capacity that the engine had before the rule. The fourth
serves strings that start at a random offset in each page. Their ragged
first lines all fall in banks 0 and 4 (line 0 of a page), each holds its
buffer for about 240 cycles while its string waits to open, and with a limit
of two such lines a bank held back one request in the throughput run.

With this rule the oldest string that is not granted through always gains.
Each of its lines waits for a request or for its grant. A grant that the L2
gives only after an older copy of the line has been written out comes,
because that copy's string is older and therefore open. Its ownership-only
requests need only credits. Its ragged lines find a buffer, because at least
one buffer of the bank is free or held by an open line that will leave. Open
owned lines are always offered for write-out, and the L2 grants every
request.

The argument needs the rest of the processor to complete the engine's
ownership requests while the L2 waits on a snoop hit of the engine. A snoop
hit on a granted line of a string that is not open holds the L2's answer
until an older string is granted through, which can need another agent's
line. The processor's coherence protocol must therefore let a snoop answer
wait on the same L2's outstanding ownership requests. This is an integration
condition of the engine (interface description, section 5.4).

A combined line (section 4.13) counts as a line of both strings for this
rule. It is counted among the earlier string's lines not yet granted, so the
earlier string is granted through only once it is granted, and it is offered
for write-out only once the later string is open, so its entry keeps the
open bit of the slot after its own. It covers its line whole, is requested
ownership only and holds no grant buffer (section 4.13). Its bytes of both strings therefore become
visible together, after every line of the earlier string and of every older
string has been granted.

The rule costs a later string's owned lines the wait for the earlier string's
last grant. With ownership after a fixed latency and no shared line, grants
return nearly in request order and the wait is a few cycles. Grants in reverse
string order hold every line of the later string until the earlier one is
granted through.

4.13 Combined boundary lines
----------------------------

A string that ends inside a line is often followed by one that begins in the
same line. The splitter then sends the shared line once, as a combined line,
with one dispatch, one entry, one request, one grant and one write-out. Its
bytes are the union of the two strings' bytes in the line, and where they
overlap the later string's bytes are kept. The line takes one splitter
cycle, so a shared boundary costs the splitter no cycle and sends no two
lines to one bank in consecutive cycles.

The splitter decides as it offers string ``k``'s last line, looking at string
``k + 1`` at the head of the request queue. The line is combined only when
every condition of the table below holds in that cycle. Otherwise ``k``'s
line goes alone, and ``k + 1``'s first line follows as a younger copy
(section 4.3).

.. table:: Conditions for a combined line

   ===================================================================  ===========================
   Condition                                                            Reason
   ===================================================================  ===========================
   ``k + 1`` is a fill or a copy at the head of the request queue       a late request is not
                                                                        waited for
   ``k + 1`` has no fallback reason                                     its bytes would be written
                                                                        and then stored again by
                                                                        the core
   ``k + 1``'s first line has the address of ``k``'s last line          the line is shared
   ``k + 1`` does not end in that line                                  the splitter finishes one
                                                                        string a cycle, so a third
                                                                        string never joins
   ``k``'s bytes and ``k + 1``'s bytes in the line form one range,      the entry keeps its mask
   overlapping or adjacent                                              as a first and last byte
   both strings carry the same ``PARTIAL`` setting                      the request kind and byte
                                                                        enables follow it
   ``k``'s last line is not its first line                              ``k`` already holds its
                                                                        slot, so one slot is opened
   fewer than 32 string slots are live                                  ``k + 1`` needs a slot
   for a copy, every source beat that ``k``'s last line and             late store data is not
   ``k + 1``'s first line read is in the beat buffer                    waited for
   no interrupt is seen                                                 ``k`` is stopped before
                                                                        its last line
   ===================================================================  ===========================

A request is in the request queue from the second cycle after the request
port takes it, and a source beat is in the beat buffer from the cycle after
the store data port takes it. The count of the interface description,
section 4.1, therefore starts a string's first line no earlier than the
second cycle after its request, and ``k + 1`` is in time when its request
is taken at least two cycles before the cycle counted for ``k``'s last line
and each source beat of the two lines before that cycle.

The combined line's first byte is the lower of the two strings' first bytes
in the line and its last byte the higher of their last bytes. Since ``k``'s
last line is not its first, it starts at byte 0, and since ``k + 1`` does not
end in the line, its first line runs to byte 63, so a combined line always
covers its line whole. It is requested ownership only and written out with
all 64 byte enables, and it never holds a grant buffer. A ragged combined
line requested for ownership would hold its buffer until the later string
opens, which needs every line of the earlier string granted, so an earlier
ragged line of that string in the same bank could wait on the buffer for
ever. The aligner builds ``k + 1``'s first line beside ``k``'s last, from ``k + 1``'s
pattern and phase for a fill or from its rotation and the source beats that
follow ``k``'s in the beat buffer for a copy, and selects ``k + 1``'s bytes
over ``k``'s. The beat buffer holds three beats, so a pair that reads four
beats is never combined.

The line is sent as ``k``'s last line, with ``k``'s slot and with
``in_combined`` set, and it opens ``k + 1``'s slot in the same cycle. It
cuts ``k``, counts as a line sent in both slots, and counts among the lines
not yet granted in ``k``'s slot only, so ``k`` is granted through only once
the combined line is granted. Its entry reads the open bit of the slot after
its own (section 4.12), so its beat leaves only once ``k + 1`` is open. When
the beat leaves ``l2_wr_`` it leaves both slots' counts. ``k``'s response is
therefore sent after the combined line has left, and ``k + 1``'s after it.
The splitter goes on with ``k + 1``'s second line in the next cycle, and the
slot look-ahead of section 4.5 looks at that line's bank.

A copy's combined line reads the last source beat of ``k`` and the first of
``k + 1`` in one cycle, while the store data port delivers one beat a
cycle. Back-to-back copies of ``n`` lines each that share every boundary
line therefore run at no more than ``(n - 1) / n`` lines a cycle, and when
``k + 1``'s first beat has not arrived as ``k``'s last line is cut, the line
is sent twice. The splitter loses no cycle at a shared boundary of fills.

An interrupt seen in the cycle of ``k``'s last line stops ``k`` before that
line, and nothing is combined. Once the combined line is sent, ``k`` has no
line left to cut, and an interrupt stops ``k + 1``, whose committed progress
includes its bytes in the combined line.


5 Memories
==========

Each bank has one ``fakeram7_64x256`` (33.25 x 46.8 um, pins on one vertical
edge on M4, 218 ps clock to output, 50 ps setup and hold). It has no byte
write, so partial lines are never merged in place: the line is merged on its
way out. The SRAM is clocked ahead of the registers that feed it, so its 50
ps hold is met without hold buffers on its 520 inputs. The kit ships only an
empty module for the SRAM, so the project's own behavioural model is used in
simulation.

6 Floorplan
===========

6.1 First estimate
------------------

The first floorplan is sized from a partition of 26,000 cells at about
4,300 um2 plus the SRAM. The trial synthesis resets these figures (section
6.3).

.. table:: First floorplan estimate

   ====================================  =================================================
   Item                                  Figure
   ====================================  =================================================
   partition outline                     126 x 94 um, for 53% on the final layout
   top outline                           564 x 292 um (1.93:1)
   west and east strips                  15 um each, full height, port logic and pins
   channels between partitions in a row  10 um, routing only
   spine                                 104 um high, between the two rows
   aging monitor keep-out                20 x 20 um in the spine beside column 3, blocking
                                         placement and M1 to M4
   ====================================  =================================================

6.2 Arrangement
---------------

The upper row of partitions is placed R0 and the lower row MX, so every
partition's pins face the spine. Banks 0 to 3 form the upper row and banks 4
to 7 the lower row, west to east, so column ``c`` holds banks ``c`` and
``c + 4``. A partition has about 1,800 signal pins, on M3 and M5 along its
spine edge. Inside it the entry flops and comparators lie along the spine
edge, the SRAM sits against its outer edge with its pin side toward the data
path, and the data path lies between them. The top logic runs west to east in
the order of section 4.1. The buses total about 1,800 horizontal wires at
every section of the spine, on M4 and M6, with M2 where cells are sparse.

6.3 Trial synthesis
-------------------

The cell counts at the first synthesis, and the value of ``LINES_PER_BANK``
that follows from them, are recorded in the run records.

The outline was sized again when the RTL of release 1.1 was frozen. The
partition then synthesized to 21,240 cells, 3,828 um2 after the scan swap.
With 21% growth to the final layout, the port buffers, the taps and the
SRAM (1,556 um2), 53% needs a core of 126.576 x 94.500 um at the aspect of
the first estimate, and the 0.54 um margin gives a die of 127.656 x 95.580
um. The top follows from it with the strips, channels and spine above and
the floorplan script's halos and track steps: 570.888 x 295.380 um (1.93:1).

7 Power and clock
=================

A partition's grid is M1 and M2 rails with M5 and M6 straps, and its supply
pins are its M6 straps. The top's grid adds M7, M8 and M9 straps and joins
each partition's M6 pins through M7. The 2% static IR drop limit is shared as
0.7% in the partition and 1.3% at the top, with each SRAM counted at 8 mW. The
top is fed at its M9 straps at bump points on a 50 um pitch.

The top's clock enters on the west edge through the clock mux. Its trunk runs
along the spine on M6 and M7 and drops to each partition's clock pin, at the
middle of its spine edge, and to the top's own leaf trees. Each partition's
trunk is on M5 and M6. The top's tree is balanced against each partition's
insertion delay, taken from its timing view at each corner. A trunk is the
path from the root through the last buffer level above the leaves, and at
least 95% of its wire length lies on these layers.

8 Test
======

Every flop is a scan flop with a synchronous reset. ASAP7's scan flops have
only QN and no asynchronous reset. Clock gates are ``ICGx*`` cells behind the
wrapper ``fse_clock_gate``, with their test enable on ``scan_en``. Each
partition has four balanced chains and the top four of its own, brought to
``scan_in`` and ``scan_out`` at the top's west edge. Each partition chain
passes one stage register of the top's RTL beside the west edge on its way
in and one on its way out, so that it crosses the spine in a whole cycle of
``tclk`` and the ports see only a register. No chain ends on a
synchronizer, and the design has none.

9 Budgets
=========

The budgets below are checked by sign-off or by the project's own scripts.

.. table:: Budgets

   =====================  ========================================================  ===================
   Budget                 Figure                                                    Measured by
   =====================  ========================================================  ===================
   cells                  26,000 a partition, 17,000 at the top                     sign-off size
   SLVT cells             at most 32% at each level                                 project script
   partition utilization  53%: cells and taps plus the SRAM, over the core          project script
   channel width          at most 12 um                                             project script
   transition             70 ps on clock nets, 120 ps on data nets                  SDC and sign-off
   IR drop                0.7% partition, 1.3% top                                  sign-off
   throughput             ``FIGURE lines_per_cycle`` at least 1.0 over 2,048        sign-off goal
                          steady-state cycles
   snoop response         within 5 cycles of the registered snoop input             testbench assertion
   clock trunk layers     at least 95% of trunk wire length on the assigned layers  project script
   =====================  ========================================================  ===================
