.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

===============================
Banteng-FSE integration notes
===============================

1 Block and hand-off views
==========================

``fse_top`` is delivered as a hard macro of 570.888 x 295.380 um. It holds
eight copies of the partition ``fse_bank`` in two rows of four about a spine
that carries the buses. The core ports lie on the west edge and the L2 and
snoop ports on the east edge, all on M4. ``make handoff`` builds the views
below for both levels from the final layouts, and lists each file in
``MANIFEST.txt`` with its size, its SHA-256 and the run that built it.

.. table:: Hand-off views of each level

   ============  ===================================  ========================================================
   View          Files                                Content
   ============  ===================================  ========================================================
   layout        ``<level>.gds``                      final layout, merged with the cell, SRAM and partition
                                                      layouts
   abstract      ``<level>.lef``                      outline, pins, supply pins and obstructions
   netlist       ``<level>.v``                        final netlist with scan chains and repeaters
   timing model  ``lib/<level>_<mode>_<corner>.lib``  the four modes at SS, TT and FF, derated on every arc
   constraints   ``sdc/<level>_<mode>_<corner>.sdc``  the four modes at SS, TT and FF
   parasitics    ``spef/<level>_<corner>.spef``       SS, TT and FF, copies of one extraction
   grade         ``grade/*.tcl``                      grade set-up scripts with the derates and limits of the
                                                      specification, section 2.3
   ============  ===================================  ========================================================

Each timing model is written with its own corner alone loaded, because with
several corners loaded each model takes the slow corner's clock to output.
Its constraints carry no driving cell on any input, the clock port included,
so the chip adds its own drivers.

Every timing model carries the derates of its mode and corner (specification,
section 2.3) on every arc: clock to output, clock tree delays, setup and hold.
The chip must therefore time the models with a derate of 1.0 on their cells,
because a derate of its own would count the grade twice. A model is written
with no derate set, on late and early copies of the kit's Liberty files whose
delay tables carry the factors of the data cells and the SRAM, with the wire
delays and the clock cells' delays annotated with their own factors. The
cell on each clock port keeps the data factor, because an annotated delay
there would drop the clock transition from the model's tables. At FF in the
aged modes this leaves the 4% of clock aging off that cell, about 1 ps.

The late arcs of an aged model lie above those of the fresh model of its mode
and corner, by the 6% end-of-life derate at SS and TT and by the aged clock
cells at FF. The early arcs of the two grades are equal, because aging takes
no credit on an early path.

Each model is held to sign-off when it is written. The first entry of each
clock-to-output table, at no clock transition and no external load, must agree
within 1% with the arrival that sign-off times at that output under the same
conditions. Every entry of the setup and hold tables, up to the grade's clock
and data transition limits, must agree within 5 ps with a model written under
the sign-off derates, which the model writer keeps on checks but drops from
the other arcs. The spread of both is given in
``reports/<level>_<mode>_<corner>_model.txt``. The derated copies shift the
delay calculator's slews a little, and annotated delays do not follow the
transitions along a table's axes, so neither agrees exactly.

2 Ports and budgets
===================

The ports are grouped by interface below (interface description, section 2).
A budget is the delay outside the block in the functional modes, counted from
the mean clock arrival at the registers, with a minimum delay of 0 ps.

.. table:: Top-level ports and budgets

   ==================================  ====  =======  ========  ===========================
   Ports                               Edge  In bits  Out bits  Input / output delay
   ==================================  ====  =======  ========  ===========================
   ``req_``                            west  174      1         400 / 400 ps
   ``sd_``                             west  513      1         400 / 400 ps
   ``rsp_``                            west  0        23        400 ps out
   ``intr_``                           west  1        14        450 / 450 ps
   ``l2_req_``                         east  1        49        500 / 500 ps
   ``l2_gnt_``                         east  526      1         500 / 500 ps
   ``l2_wr_``                          east  1        611       500 / 500 ps
   ``snp_``                            east  41       2         550 / 450 ps
   ``l2_link_ready``                   east  0        1         500 ps out
   ``rst_n`` and ``scan_in``           west  37       0         400 ps in
   ``scan_out``                        west  0        36        400 ps out
   clocks, ``test_mode``, ``scan_en``  west  4        0         clocks, or constant by mode
   total                                     1298     739
   ==================================  ====  =======  ========  ===========================

Every budget, those of ``rst_n`` and the scan ports included, is timed against
``clk`` in the functional modes. In the shift modes all ports are timed
against ``tclk`` and have 4.0 ns of its 10 ns period outside the block. Inputs
are driven by ``BUFx4_ASAP7_75t_R`` and outputs loaded with 5 fF. All ports
are registered inside the block. The tag on ``l2_req_tag`` and ``l2_gnt_tag``
is 13 bits wide.

3 Clocks and reset
==================

``clk`` runs at 1.0 GHz in the functional modes and ``tclk`` at 100 MHz in the
shift modes. The two are asynchronous, and each reaches the registers only
through the clock mux at the west edge. The mux passes ``clk`` with
``test_mode`` low, and ``test_mode`` must be static while either clock runs.

``rst_n`` is active low and synchronous to ``clk``. A reset pipeline of fixed
depth carries it from the west edge along the spine, and its west stage holds
reset for at least six cycles, so a pulse of one cycle resets the whole
engine. For such a pulse first sampled low at edge ``c``, the west stage is in
reset from ``c + 1`` to ``c + 7`` and the east stage from ``c + 2`` to
``c + 12``, and ``l2_link_ready`` is low from ``c + 3`` to ``c + 13``.
``req_ready`` and ``sd_ready`` are low from ``c + 1`` to ``c + 8`` and high
again from ``c + 9``. For a reset that holds ``rst_n`` low over several edges,
the stages fall as for a pulse at the first low sample, and every release
counts from the last low sample ``d`` (``req_ready`` and ``sd_ready`` at
``d + 9``, ``l2_link_ready`` at ``d + 14``).

A reset in mid-traffic drops every string, entry, credit and snoop in flight.
A response on ``rsp_`` can still appear at ``c + 1``, and ``l2_`` pulses and
snoop responses up to ``c + 2``, because a register that the reset reaches
later still presents what was launched before it. The core and the L2, reset
with the engine, ignore them, and no other response is sent for what was in
flight. A snoop presented at ``c - 2`` or earlier is answered as usual, and a
later one gets no response. Data registers are not reset.

4 Test clock and scan chains
============================

All flops are scan flops, and the clock gates have their test enable on
``scan_en``. In shift mode ``test_mode`` and ``scan_en`` are high and ``tclk``
runs at 100 MHz. The 36 chains run from ``scan_in`` to ``scan_out`` at the
west edge. Bit ``4b + i`` serves chain ``i`` of ``u_bank<b>``, and bits 32 to
35 are the top's own chains. A partition chain passes a stage register beside
the ports on the way in and on the way out, so that no chain crosses the spine
within a port budget. The lengths below come from the final layouts' chain
reports.

.. table:: Scan chains

   =======================  ======================  =====  ============  =============
   Port bits                Chain                   Flops  Shift cycles  Output
   =======================  ======================  =====  ============  =============
   ``4b``, ``4b + 2``       partition chain 0 or 2  1488   1490          as shifted in
   ``4b + 1``, ``4b + 3``   partition chain 1 or 3  1489   1491          inverted
   32, 34                   top                     1381   1381          inverted
   33, 35                   top                     1382   1382          as shifted in
   =======================  ======================  =====  ============  =============

The shift cycles of a partition chain include its two stage registers, which
keep the polarity. ASAP7's scan flops have only a QN output, which drives the
next flop's scan input. A flop therefore holds its bit inverted once for each
flop ahead of it, and a chain of an odd length delivers its input inverted.

In the partition the flops are cut into four strips by x, chain 0 the
westmost, each stitched as a serpentine of 2.7 um bands from the spine edge.
At the top they are cut into four bands by y, chain 32 the southmost, and each
chain runs east through the lower half of its band in 5 um columns and back
west through the upper half. The chain reports list the flops in order from
the scan input, and are not among the hand-off files.

5 Partition views and layers
============================

The partition is used only inside ``fse_top``, which was built and timed with
the views below.

.. table:: Partition abstract and timing views

   =============  ================================================================================
   Item           Value
   =============  ================================================================================
   outline        127.656 x 95.580 um
   placement      ``u_bank0`` to ``u_bank3`` west to east in the upper row at R0, ``u_bank4`` to
                  ``u_bank7`` in the lower row at MX
   signal pins    1,845 with the clock, on M3 and M5 along the spine edge, each on a track
   clock pin      ``clk`` on M5 at the middle of the spine edge (x = 63.804 um)
   timing models  one Liberty model per corner in the main mode for the top's build, whose clock
                  to output and clock tree arcs carry no derate, so that the top's grade derates
                  apply to them, and the hand-off models of section 1, derated on every arc
   port budgets   450 ps input and 620 ps output delay in the functional modes, 4.0 ns in the
                  shift modes, 7 fF load on each output
   =============  ================================================================================

Signals route on M1 to M6 inside the partition and on M1 to M7 at the top,
and M8 and M9 carry power only. Each abstract obstructs all layers that its
level uses over the whole outline.

6 Power
=======

The supply pins of ``VDD`` and ``VSS`` are given below, with each pitch
counted between straps of one net.

.. table:: Supply pins

   ============  =======================================  ====================================================
   Level         Supply pins                              Joined by
   ============  =======================================  ====================================================
   ``fse_bank``  M6 straps, 0.288 um wide, 10.8 um pitch  the top's M7 straps, 5.4 um pitch over each
                                                          partition
   ``fse_top``   M9 straps, 2.0 um wide, 6.25 um pitch    bumps at the chip level
   ============  =======================================  ====================================================

The top is fed at its M9 straps at bump points on a 50 um pitch in both
directions. The ``VDD`` bumps start 25 um from the origin in x and y, and the
``VSS`` bumps are offset from them by 25 um in both. The 2% static IR drop
limit is shared as 0.7% inside each partition and 1.3% at the top, with each
SRAM counted at 8 mW. The top's share is judged with these feed points, so
the chip must feed the M9 straps at least as densely.

7 Keep-out
==========

The aging monitor is placed at chip level in a keep-out of 20 x 20 um, from
(344.250, 175.750) to (364.250, 195.750) um in the top's coordinates. It lies
in the upper half of the spine beside column 3, 4 um below the upper row. The
keep-out holds no cell and no wire or grid shape on M1 to M4, while M5 to M9
cross it with the spine buses and straps. The abstract obstructs the keep-out
together with the rest of the outline, so the chip's placement and routing
must be given the keep-out explicitly.

8 SRAM model
============

Each partition holds one ``fakeram7_64x256`` of 33.25 x 46.8 um behind the
wrapper ``fse_sram``. Its pins lie on one vertical edge on M4, and it has
218 ps from clock to output and 50 ps setup and hold. Its timing and power
views are typical only, so it carries 10% in place of the cells' 5%, with a
late derate of 1.166 in the aged modes at SS and TT, and any timing figure
through it is an estimate. The partition's hand-off models carry these factors
on every path through the SRAM. The kit ships only an empty module for it, so
simulation uses the project's own behavioural model.

9 Obligations of the core, the L2 and the processor
===================================================

The engine relies on the rules below, from the interface description.

.. table:: Obligations

   =========  ==========================================================================================  ========
   Party      Obligation                                                                                  Section
   =========  ==========================================================================================  ========
   core       Sends store data beats in request order, exactly the beat count of each copy.               4.1
   core       After a fallback response, issues its ordinary stores before it sends the string again.     4.2
   core       While ``intr_req`` is high, presents no beat of a stopped string. Presents again, with its  4.4
              request, every beat taken before the interrupt for a copy whose request was not taken.
   core       Sends a string's request only after the L2 has taken every older store of its own, and no   5.4
              younger store before that string's response.
   core       Holds every load that overlaps the destination of a string in flight until its response,    5.4
              or every load if it does not compare addresses.
   L2         Answers each request with one grant, in any order, at most one a cycle.                     5.1
   L2         Grants the requests for one line in the order taken, each after the write-out of the one    5.1
              before and within 30 cycles of it once its own ownership time has passed.
   L2         Keeps each request it has taken until it grants it, up to ``8 x LINES_PER_BANK``, and       5.1
              returns a request credit on taking it.
   L2         Waits on a snoop hit only for a line it granted before the snoop and has not yet received   5.2, 5.4
              back, presents no grant for a snooped line until the response or the end of its wait, and
              goes on granting other lines while it waits.
   L2         Orders the engine's write-outs before the stores that the core issues after a fallback      4.2
              response.
   L2         Sends no grant, credit or snoop while ``l2_link_ready`` is low, and at reset drops every    5.3, 7
              request it has not granted and every record of a grant to the engine.
   processor  Lets a snoop answer of the L2 wait on the same L2's ownership requests for the engine, and  5.4
              snoops the engine before another agent reads a line granted to it.
   =========  ==========================================================================================  ========

The core and the L2 share the engine's reset and reset their own side with it,
the L2 starting with four grant credits.

10 Limits of the analysis
=========================

The items below were not analysed, or rest on an estimate.

.. table:: Items not analysed

   ==============  ========================================================================================
   Item            Status
   ==============  ========================================================================================
   crosstalk       Not timed by any tool on the spine buses of up to 560 um, and the router's crosstalk
                   repair is off.
   SRAM            Timing and power rest on typical views only (section 8).
   DRC             Run on the windows that sign-off samples (36 of 108 on the partition), with the rule
                   classes that stock blocks also break left unjudged.
   LVS             Traced by metal and via to the cells' pins, because ASAP7 has no LVS deck.
   antenna         Not checked, because the kit gives no antenna rules.
   hand-off views  No other tool has read the Liberty models, abstracts or SDC. The models carry the grade's
                   derates, and agree with sign-off within 1% on clock to output and within 5 ps on setup
                   and hold, not exactly (section 1).
   parasitics      The SPEF files of the three corners come from one RC corner.
   ==============  ========================================================================================
