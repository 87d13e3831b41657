.. ===========================================================================
.. interface.rst : ports, registers and ordering of Banteng-FSE
.. ===========================================================================

=================================
Banteng-FSE interface description
=================================

1 Conventions
=============

Every port is sampled or driven on the rising edge of ``clk``. A valid/ready
transfer happens in a cycle in which both are high at the rising edge. A valid
may fall again before ready takes it, and nothing is transferred then. A pulse
is one cycle long. Addresses are physical byte addresses of 40 bits, and a line
address is bits [39:6] of a byte address (34 bits). Byte 0 of a 512-bit data
word is bits [7:0]. The parameter ``LINES_PER_BANK`` (24 to 32) sets the
entries in each bank, and the entry number of a bank is 5 bits wide at every
setting. A tag is the string slot in bits [12:8], the bank number in bits
[7:5] and the entry number in bits [4:0].

The constants below are fixed in the package ``fse_pkg`` and are shared by the
RTL and the testbench.

.. table:: Design constants

   ====================  =====  =========================================
   Constant              Value  Meaning
   ====================  =====  =========================================
   ``LINES_PER_BANK``    32     entries in each bank, set after synthesis
   ``BANKS``             8      banks, one per partition
   ``STRING_SLOTS``      32     strings in flight inside the engine
   ``REQ_CREDITS``       16     ``l2_req_`` credits held at reset
   ``WR_CREDITS``        16     ``l2_wr_`` credits held at reset
   ``GNT_CREDITS``       4      ``l2_gnt_`` credits the L2 holds at reset
   ``RFO_BUFFERS``       4      grant buffers in each bank
   ``SCAN_CHAINS_BANK``  4      scan chains in each partition
   ``SCAN_CHAINS_TOP``   4      scan chains of the top's own registers
   ====================  =====  =========================================

2 Top-level ports
=================

2.1 Core side, west edge
------------------------

The operation and configuration packets arrive on ``req_``.

.. table:: Request port

   ===================  ===  =====  ===========================================
   Port                 Dir  Width  Description
   ===================  ===  =====  ===========================================
   ``req_valid``        in   1      packet valid
   ``req_ready``        out  1      engine takes the packet
   ``req_type``         in   2      0 fill, 1 copy, 2 configuration, 3 reserved
   ``req_id``           in   4      returned unchanged with the response
   ``req_page``         in   28     destination page base, address bits [39:12]
   ``req_offset``       in   12     destination start, byte offset in the page
   ``req_length``       in   13     string length in bytes, 0 to 4096
   ``req_memtype``      in   3      memory type of the page (6 is write-back)
   ``req_fault``        in   1      the translation faulted
   ``req_pattern``      in   64     fill pattern, byte 0 in bits [7:0]
   ``req_pattern_len``  in   4      fill pattern length in bytes, 1 to 8
   ``req_src_offset``   in   6      copy source start, byte offset in its line
   ``req_cfg_addr``     in   4      configuration register number
   ``req_cfg_data``     in   32     configuration register value
   ===================  ===  =====  ===========================================

The store data of a copy arrives on ``sd_``.

.. table:: Store data port

   ============  ===  =====  ================================================
   Port          Dir  Width  Description
   ============  ===  =====  ================================================
   ``sd_valid``  in   1      beat valid
   ``sd_ready``  out  1      engine takes the beat
   ``sd_data``   in   512    one source line, byte 0 at the line's first byte
   ============  ===  =====  ================================================

Every fill and copy request receives exactly one response on ``rsp_``, in
request order. The port has no back-pressure.

.. table:: Response port

   ==============  ===  =====  ==========================================
   Port            Dir  Width  Description
   ==============  ===  =====  ==========================================
   ``rsp_valid``   out  1      response pulse
   ``rsp_id``      out  4      ``req_id`` of the string
   ``rsp_status``  out  2      0 done, 1 fallback, 2 stopped
   ``rsp_reason``  out  3      fallback reason (table below), 0 otherwise
   ``rsp_bytes``   out  13     bytes written by the engine
   ==============  ===  =====  ==========================================

The interrupt port stops the engine and returns the restart point.

.. table:: Interrupt port

   ==============  ===  =====  =======================================================
   Port            Dir  Width  Description
   ==============  ===  =====  =======================================================
   ``intr_req``    in   1      level, raised by the core to stop the engine
   ``intr_ack``    out  1      level, the engine has stopped and answered every string
   ``intr_bytes``  out  13     committed bytes of the stopped string, valid with ack
   ==============  ===  =====  =======================================================

2.2 L2 side, east edge
----------------------

The ownership request goes to the L2 on ``l2_req_``. The engine holds the
credits and sends a request only with a credit in hand.

.. table:: L2 request port

   =================  ===  =====  ======================================
   Port               Dir  Width  Description
   =================  ===  =====  ======================================
   ``l2_req_valid``   out  1      request pulse
   ``l2_req_kind``    out  1      0 ownership only, 1 read for ownership
   ``l2_req_tag``     out  13     string slot, bank and entry
   ``l2_req_line``    out  34     line address
   ``l2_req_credit``  in   1      the L2 returns one request credit
   =================  ===  =====  ======================================

The grant returns on ``l2_gnt_``. The L2 holds these credits, and the engine
returns one for each grant it has taken.

.. table:: L2 grant port

   =================  ===  =====  =========================================
   Port               Dir  Width  Description
   =================  ===  =====  =========================================
   ``l2_gnt_valid``   in   1      grant pulse
   ``l2_gnt_tag``     in   13     tag of the request
   ``l2_gnt_data``    in   512    the line's data, for a read for ownership
   ``l2_gnt_credit``  out  1      the engine returns one grant credit
   =================  ===  =====  =========================================

Owned lines are written out on ``l2_wr_``. The engine holds the credits.

.. table:: L2 write-out port

   ================  ===  =====  ===================================
   Port              Dir  Width  Description
   ================  ===  =====  ===================================
   ``l2_wr_valid``   out  1      write-out pulse
   ``l2_wr_line``    out  34     line address
   ``l2_wr_data``    out  512    line data
   ``l2_wr_be``      out  64     byte enables
   ``l2_wr_credit``  in   1      the L2 returns one write-out credit
   ================  ===  =====  ===================================

Snoops arrive on ``snp_`` and are answered exactly four cycles later, one
response for each snoop, with no back-pressure.

.. table:: Snoop port and link state

   =================  ===  =====  ===============================================
   Port               Dir  Width  Description
   =================  ===  =====  ===============================================
   ``snp_valid``      in   1      snoop pulse
   ``snp_addr``       in   40     snooped byte address
   ``snp_rsp_valid``  out  1      response pulse, four cycles after ``snp_valid``
   ``snp_rsp_hit``    out  1      the engine holds the line
   ``l2_link_ready``  out  1      the engine's L2 side is out of reset
   =================  ===  =====  ===============================================

2.3 Clock, reset and test, west edge
------------------------------------

.. table:: Clock, reset and test ports

   =============  ===  =====  =============================================================
   Port           Dir  Width  Description
   =============  ===  =====  =============================================================
   ``clk``        in   1      core clock, 1.0 GHz
   ``rst_n``      in   1      reset, active low, synchronous to ``clk``
   ``tclk``       in   1      test clock, 100 MHz
   ``test_mode``  in   1      selects ``tclk`` for every register
   ``scan_en``    in   1      scan shift enable, also the clock gates' test enable
   ``scan_in``    in   36     chain inputs: 0 to 31 the banks (four each), 32 to 35 the top
   ``scan_out``   out  36     chain outputs, numbered as the inputs
   =============  ===  =====  =============================================================

3 Configuration registers
=========================

A configuration packet (``req_type`` 2) writes ``req_cfg_data`` into the
register ``req_cfg_addr``. It takes effect for every string accepted after it,
and it receives no response. A write to an unused number is ignored. The
registers are written only by packets and cannot be read.

.. table:: Configuration registers

   ======  ==================  ====  =====  ==========================================================
   Number  Name                Bits  Reset  Description
   ======  ==================  ====  =====  ==========================================================
   0       ``CTRL``            0     1      ``ENABLE``: when 0 every string falls back
   0       ``CTRL``            1     0      ``PARTIAL``: ragged lines are requested ownership only and
                                            written out with their own byte enables, merged by the L2
   1       ``SHORT_LEN`` 12:0        128    strings shorter than this many bytes fall back
   ======  ==================  ====  =====  ==========================================================

4 Strings, lines and responses
==============================

4.1 Fill and copy
-----------------

A string covers bytes ``req_offset`` to ``req_offset + req_length - 1`` of the
page ``req_page``. Byte ``i`` of a fill is ``req_pattern`` byte
``i mod req_pattern_len``, counted from the string's first byte. A copy's bytes
arrive as source lines on ``sd_``. Beat ``k`` holds the ``k``-th source line of
the string, so string byte ``i`` is byte ``(req_src_offset + i) mod 64`` of
beat ``(req_src_offset + i) / 64``. A copy that the engine takes consumes
exactly ``(req_src_offset + req_length - 1) / 64 + 1`` beats (one beat for a
zero-length copy), and a copy that falls back consumes the same number and
discards them. The core sends the beats of strings in request order. A beat may
be presented before its copy's request is taken.

A line that the string covers whole is an interior line and is requested
ownership only. A line that it covers in part is a ragged line, the head or the
tail, and is requested for ownership, with its other bytes merged from the
grant data on the way out. With ``CTRL.PARTIAL`` set, a ragged line is
requested ownership only and written out with byte enables on the string's
bytes alone. Every other write-out has all 64 byte enables set.

When a string begins in the line in which the string before it ends, the two
strings share that line. The engine can send it once, as a combined line, with
the bytes of both strings, the later string's where they overlap. A combined
line always covers the whole line, because the earlier string started in an
earlier line and the later string goes on past it. It is requested ownership
only and written out with all 64 byte enables, whatever ``CTRL.PARTIAL``
says, and its tag carries the earlier string's slot. The table below gives
the outcome for a shared line.

.. table:: Shared line of strings ``k`` and ``k + 1``

   ==================================================================  =========================================
   Case                                                                Writes of the shared line
   ==================================================================  =========================================
   ``k + 1`` falls back                                                one, ``k``'s bytes alone
   ``k + 1`` ends in the line, ``k`` starts in it, the two strings'    two, a copy for each string (section 5.1)
   bytes leave a gap, ``CTRL.PARTIAL`` differs, or the two lines
   of a copy read four source beats
   ``k + 1``'s request or a source beat of the two lines is taken      one combined line or two copies
   late (below), all 32 string slots are held, or a configuration
   packet lies between the two
   an interrupt is seen as ``k``'s last line is cut                    none, ``k`` is stopped before the line
                                                                       and ``k + 1`` is answered stopped with 0
   any other case                                                      one combined line
   ==================================================================  =========================================

The two lines of a copy read four source beats when ``k``'s last line reads
two beats and ``k + 1``'s first line reads two.

The shared line is in time, and is combined unless another row applies, when
``k + 1``'s request is taken at least two cycles before the cycle counted for
``k``'s last line, and for a copy each source beat that the two lines read is
taken before that cycle. The count runs one line a cycle in string order,
each string's first line no earlier than the second cycle after its request
is taken, and counts a shared line once. The engine never cuts a line
before its counted cycle. A request or beat taken later is late, and either
outcome can follow.

4.2 Fallback
------------

A string falls back for the first reason that applies in the table below. It
then writes nothing, and the core performs it with ordinary stores.

.. table:: Fallback reasons, checked in this order

   ======  ========  ===============================================================
   Reason  Name      Condition
   ======  ========  ===============================================================
   1       disabled  ``CTRL.ENABLE`` is 0
   2       illegal   ``req_type`` 3, or a fill with ``req_pattern_len`` 0 or over 8
   3       memtype   ``req_memtype`` is not 6 (write-back)
   4       fault     ``req_fault`` is set
   5       short     ``req_length`` is below ``SHORT_LEN``, or is 0
   6       page      ``req_offset + req_length`` is over 4096
   7       order     the string was accepted while an older string was waiting to be
                     answered with a fallback, up to and including the cycle of that
                     response
   ======  ========  ===============================================================

A fallback response is sent only after every line of every older string has
left the ``l2_wr_`` port. The L2 orders those write-outs before every store
that the core issues after it has received the response. Reason 7 keeps the
engine from writing a younger string's lines while the core is still storing an
older string's bytes. The core may send such a string again once its ordinary
stores have been issued.

4.3 Done
--------

A string is answered done, with ``rsp_bytes`` equal to its length, once every
one of its lines has left the ``l2_wr_`` port, a combined line included.

4.4 Interrupt and restart
-------------------------

While ``intr_req`` is high the engine takes no request and no store data
(``req_ready`` and ``sd_ready`` are low from the cycle after ``intr_req`` is
first seen high). ``intr_req`` may rise in any cycle after reset, also before
``l2_link_ready`` has risen. The string whose lines the engine is cutting is
stopped after the lines already sent to the banks, and each of those lines is
written out, because a line is sent to a bank only with its data. Its
committed progress is the number of bytes from the string's start to the end
of the last line sent, or its length if that is less. It is answered stopped
with that figure once its lines have left ``l2_wr_``. Every string that was
accepted but not started is answered stopped with 0 bytes. Store data that the
engine has taken for a stopped string and not used is discarded, and the core
presents no more beats of the stopped strings. Beats taken for a copy whose
request has not been taken are discarded as well, and the core presents them
again with that request. ``intr_ack`` rises once every accepted string has
been answered, and ``intr_bytes`` then gives the committed progress of the
stopped string (0 if none was being cut). Both hold until ``intr_req`` falls.
``intr_ack`` falls in the cycle after ``intr_req`` is first seen low, from
which requests and store data are taken again. The core restarts a stopped
string from its destination and source plus the committed bytes.

5 L2 protocol
=============

5.1 Requests, grants and write-outs
-----------------------------------

Each line that the engine takes gets one request, one grant and one write-out.
The L2 answers every request with exactly one grant for its tag, in any order,
at most one grant a cycle. A read-for-ownership grant carries the line's data,
and the data of an ownership-only grant is ignored.

A combined line is one line with one request, one grant and one write-out.
A second line with the same address, from a later string, gets its own entry
and tag. It is a younger copy of the line: it is requested ownership only,
whatever its kind, and written out with byte enables on its own bytes alone,
for the L2 to merge. The engine sends the requests for one line in string
order, because a younger copy's request waits until the older copy's request
has been taken. The L2 grants the requests for one line in the order in which
it took them, each only after it has received the write-out of the grant
before it, and within 30 cycles of that write-out once the request's own
ownership time has passed. Write-outs of one line address therefore leave in
string order, and the younger copy never waits a second ownership latency.

The L2 keeps every request that it has taken until it grants it, up to one
for each entry of the engine (``8 x LINES_PER_BANK``), and returns a request
credit once it has taken the request, whether or not it can grant it yet.

5.2 Snoops
----------

A snoop is answered hit when the engine holds an entry for the snooped line.
The entry exists from before the line's request leaves ``l2_req_`` until after
its write-out has left ``l2_wr_``. A snoop whose line had a request out and no
write-out back at the time of the snoop must answer hit, and a snoop to a line
that the engine has never been sent must answer miss. Between those the answer
is either. A snoop presented after the cycle in which the line's last write-out
is taken answers miss, unless another string has sent the line since.

The engine never sends data with a snoop response. A hit on an owned line makes
that line the next one that its bank writes out, ahead of ordinary lines, once
the order of section 5.4 allows it. A hit
on a line whose grant has not arrived marks the entry, and the grant that lands
on a marked entry is handled as a hit on an owned line. Because every entry
holds its store data from allocation, an owned line can always be written out
whole.

The L2 waits on a hit only if it had granted that line before it sent the
snoop and has not yet received the line's write-out. A write-out that it
receives after it sent the snoop ends the wait. Any other hit is only a
notice, and the L2 goes on.

The L2 presents no grant for a line from the cycle after it presents a snoop
to that line until it has the response, or, when it waits, until the wait
ends. A grant presented in the same cycle as the snoop counts as granted
before it. A write-out that the L2 takes at the end of the cycle in which it
presents a snoop counts as received after the snoop. The L2 takes requests
and write-outs in the order in which they leave the engine's ports.

5.3 Credits and link state
--------------------------

All credit counts restart from their reset values in the first cycle after the
engine's reset. ``l2_link_ready`` is low while any stage of the engine's
reset pipeline is in reset, from the third cycle after ``rst_n`` falls at the
latest (section 7). While it is low, and while its own reset is asserted, the
L2 sends no grant, no credit and no snoop, and it resets its own side of the
three credited channels. The engine returns a grant
credit within two cycles of each grant.

5.4 Order between strings
-------------------------

Stores of an earlier string become visible before any store of a later one,
and lines of one string leave in any order. A beat leaves ``l2_wr_`` only when
every line of every older string has been granted or has left ``l2_wr_``. A
combined line counts as a line of both strings here. It leaves only once
every line of the earlier string, itself included, has been granted, and the
later string's lines leave only once it has been granted. A
read of a line that was granted and not yet written out is held by the L2's
wait of section 5.2, so a reader that has seen a later string's store also
sees every earlier string's store. A line hit by a snoop waits for the same
condition, and the L2 waits on it meanwhile.

The L2, the core and the processor have duties of their own.

- While the L2 waits on a hit, it goes on granting every other line, because
  the line it waits on can need another line's grant first.
- The processor's coherence protocol lets a snoop answer of the L2 wait on
  the same L2's outstanding ownership requests for the engine. Before another
  agent reads a line that the L2 has granted to the engine and not yet
  received back, the L2 snoops the engine and applies the wait of section
  5.2.
- The core sends a string's request only after every older store of its own
  has been taken by the L2, and it sends no younger store to the L2 before
  that string's response. Strings among themselves need no such wait,
  because the engine orders them.
- The core holds every load that overlaps the destination of a string in
  flight until that string's response, or every load if it does not compare
  addresses, because the L2 returns a line's old data until the engine has
  written it out. A copy's source beats come only from such loads.

6 Where requests meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

.. table:: Meeting points

   ==============================================  ===============================================================
   Meeting                                         Outcome
   ==============================================  ===============================================================
   Two strings share a line (tail of one, head of  One combined line or two copies, as the table of section 4.1
   the next)                                       gives.
   Two copies of a shared line                     The younger copy is requested ownership only once the older
                                                   request has been taken. The L2 grants it after the older
                                                   write-out, and it is written out with its own byte enables.
   Shared line and an interrupt after the          The later string is stopped, and its committed bytes include
   combined line is sent                           its bytes in the combined line.
   A combined line and a line of the earlier       The combined line waits for write-out until that line is
   string granted after it                         granted. Lines of the later string wait until the combined
                                                   line is granted.
   Three or more strings share a line              The first string's line, then the later strings as copies of
                                                   it or as combined lines, each requested after the one before
                                                   it and granted after that one's write-out, in string order.
   Two requests for one line at the L2             Granted in the order taken, each after the write-out of the
                                                   one before.
   Snoop while the older copy is granted and the   Hit on both entries. The L2 waits for the older write-out only.
   younger copy's grant is deferred                Whether it then answers the other agent or grants the younger
                                                   copy first is free.
   Snoop between the older write-out and the       Hit, as a notice only. If another agent takes the line, the
   younger copy's grant                            younger copy's grant brings ownership back, and its bytes are
                                                   merged over that agent's.
   Younger request and older write-out leaving in  The L2 may take them in either order. The younger grant still
   one cycle                                       follows the older write-out.
   Snoop and owned line                            Hit. The line is written out next in its bank once its string
                                                   is open (section 5.4).
   Snoop and line waiting for its grant            Hit. The entry is marked, and written out next after the grant
                                                   once its string is open.
   Snoop and a younger copy not yet requested      Hit. The entry is marked as above.
   Grant and snoop to one line in one cycle        Hit, and the line is written out next after the grant once its
                                                   string is open.
   Snoop and write-out leaving the port            Hit or miss. The L2 rule of section 5.2 decides the wait.
   Snoop and a line allocated in the same cycle    Hit or miss. Its request has not left, so the L2 does not wait.
   New line and a bank's SRAM while it is read     The tracker spaces a bank's SRAM operations two cycles apart,
                                                   and a new line goes first.
   Write-outs of eight banks                       One beat a cycle, chosen by the tracker, marked lines first.
   Requests of eight banks                         One a cycle, chosen by the tracker. The order is free.
   Grants to one bank in consecutive cycles        Taken. Each read for ownership reserves a grant buffer in its
                                                   bank when its request is sent, so every grant has room.
   A later string's line granted before an         The later line waits for write-out until every line of every
   earlier string's line                           older string has been granted or has left.
   Snoop and owned line of a string that must      Hit. The line is written out next once the older strings are
   wait for older strings                          granted, and the L2 waits for it.
   Ragged lines of later strings and a bank's      Lines of strings that must wait take at most three of the
   grant buffers                                   bank's four buffers.
   A string slot freed and taken by a new string   The slot's lines may leave only once every older string is
                                                   granted through. Its first line cannot be owned before then.
   The last grant of an older string and a         The younger line is offered for write-out a few cycles after
   younger line's slot request in one cycle        that grant reaches the engine.
   Credit returned in the cycle a credit is used   Both count.
   Configuration packet and strings                In request order. A string uses every earlier packet.
   Interrupt and a string being cut                Lines already sent complete. The string is answered stopped.
   Interrupt and a string waiting for a fallback   It is answered stopped with 0 bytes, unless its fallback
                                                   response is presented in the cycle after ``intr_req`` is
                                                   first seen high.
   Fallback and older strings                      The fallback response waits until their lines have left.
   Next line for a full bank and a write-out slot  The slot is granted. A line holds a slot back only when it can
                                                   be sent in the next cycle, its store data complete.
   Grant and snoop to one line presented by the    Hit. The L2 counts the grant as made before the snoop and waits
   L2 in one cycle                                 for the write-out.
   Reset and any transfer                          No port takes a transfer in reset. See section 7.
   ==============================================  ===============================================================

7 Reset
=======

``rst_n`` is registered at the west edge and reaches the banks and the east
edge through a pipeline of fixed depth, so every part of the engine leaves
reset within a few cycles of the others. The west-edge stage holds reset for
at least six cycles, so a pulse of one cycle resets every stage together.
For ``rst_n`` first seen low at edge ``c``, ``req_ready`` and ``sd_ready`` are
low from ``c + 1`` to ``c + 8`` and high again from ``c + 9``, and
``l2_link_ready`` is low from ``c + 3`` to ``c + 13`` and high again from
``c + 14``, once every stage has released. For a reset that holds ``rst_n`` low
over several edges, the stages fall as for a pulse at the first low sample, and
every release counts from the last low sample ``d`` (``req_ready`` and
``sd_ready`` at ``d + 9``, ``l2_link_ready`` at ``d + 14``). While
``l2_link_ready`` is low, ``l2_req_valid``, ``l2_wr_valid`` and
``l2_gnt_credit`` are low, and from its rise the L2 may send grants, credits
and snoops.

A reset in mid-traffic drops every string, entry, credit and snoop in flight.
A register that the reset reaches later still presents what was launched
before it, so a response on ``rsp_`` can still appear at ``c + 1``, and
``l2_`` pulses and snoop responses up to ``c + 2``, which the core and the L2,
reset with the engine, ignore. No other response is sent for what was in
flight. A snoop presented at ``c - 2`` or earlier is answered as usual, and a
later one gets no response. The core and the L2 share the reset, and reset
their own side with the engine. The L2 then drops every request that it has
taken and not granted and every record of a grant to the engine, so that no
deferred grant lands after the reset. There is one functional clock domain, so
no reset of one domain alone exists. The test clock ``tclk`` is used only for
scan shift, and scan state has no function.

8 Partition ports
=================

Each ``fse_bank`` connects only to its column's spine stage. Buses marked
shared reach every bank, and outputs marked gated are zero unless the bank is
driving them, so that the spine can OR the eight banks together.

.. table:: Ports of ``fse_bank``

   ================  ===  =====  ================================================
   Port              Dir  Width  Description
   ================  ===  =====  ================================================
   ``clk``           in   1      core clock, or ``tclk`` in the shift modes
   ``rst_n``         in   1      reset from the spine's reset pipeline
   ``scan_en``       in   1      scan shift enable
   ``scan_in``       in   4      chain inputs
   ``scan_out``      out  4      chain outputs
   ``in_valid``      in   1      a new line for this bank
   ``in_line``       in   34     shared: line address
   ``in_kind``       in   1      shared: 0 ownership only, 1 read for ownership
   ``in_first``      in   6      shared: first byte of the string in the line
   ``in_last``       in   6      shared: last byte of the string in the line
   ``in_string``     in   5      shared: string slot
   ``in_combined``   in   1      shared: a combined line, written out once the next
                                  slot is open
   ``in_data``       in   512    shared: line data, destination aligned
   ``rq_pend_own``   out  1      an ownership-only request is waiting
   ``rq_pend_rfo``   out  1      a read-for-ownership request is waiting
   ``rq_grant``      in   1      send one request of the kind given
   ``rq_grant_rfo``  in   1      shared: the kind granted
   ``rq_valid``      out  1      gated: a request on the request chain
   ``rq_kind``       out  1      gated: its kind
   ``rq_entry``      out  5      gated: its entry
   ``rq_line``       out  34     gated: its line address
   ``rq_string``     out  5      gated: its string slot
   ``gnt_valid``     in   1      a grant for this bank
   ``gnt_entry``     in   5      shared: entry of the grant
   ``gnt_data``      in   512    shared: grant data
   ``slot_req``      out  1      a line is ready for write-out
   ``slot_urgent``   out  1      the ready line was hit by a snoop
   ``slot_grant``    in   1      write the ready line out
   ``wo_open``       in   32     shared: string slots whose lines may be written out
   ``wo_valid``      out  1      gated: a beat on the write-out chain
   ``wo_entry``      out  5      gated: its entry
   ``wo_rfo``        out  1      gated: it frees a grant buffer
   ``wo_string``     out  5      gated: its string slot
   ``wo_combined``   out  1      gated: a combined line, also in the next slot
   ``wo_line``       out  34     gated: line address
   ``wo_data``       out  512    gated: line data
   ``wo_be``         out  64     gated: byte enables
   ``rel_valid``     in   1      release an entry of this bank
   ``rel_entry``     in   5      shared: the entry released
   ``snp_valid``     in   1      shared: a snoop
   ``snp_line``      in   34     shared: its line address
   ``snp_hit``       out  1      registered hit, two cycles after the snoop input
   ================  ===  =====  ================================================
