.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

===============================
Banteng-FSE integration notes
===============================

1 Block
=======

``fse_top`` is delivered as a hard macro with its GDS, LEF, Liberty for the
slow and fast corners, netlist, SPEF and SDC by mode. Its core ports are on
the west edge and its L2 and snoop ports on the east edge, in the order of
the interface description. Signals route on M1 to M7, and M8 and M9 carry
power only. The 20 x 20 um keep-out for the aging monitor lies in the spine
beside the third column. It is free of cells and of metal on M1 to M4, and
the monitor is placed there at chip level.

2 Clocks and reset
==================

``clk`` runs at 1.0 GHz and ``tclk`` at 100 MHz. They are asynchronous, and
``test_mode`` chooses between them at the block's west edge, so it must be
static while either clock runs. ``rst_n`` is synchronous to ``clk``, and a
pulse of one cycle resets the whole engine. The core and the L2 must reset their
side of the interfaces with the engine.

3 Obligations of the core
=========================

The core must keep to these rules, which the engine relies on.

.. table:: Core obligations

   ==============================================  ============================================
   Rule                                            Reason
   ==============================================  ============================================
   Store data beats follow request order, and a    The engine counts beats by the rule of the
   copy sends exactly its beat count.              interface description, section 4.1.
   After a fallback response, ordinary stores are  A younger string must not pass the older
   issued before the string is sent again.         string's ordinary stores.
   While ``intr_req`` is high, no beat of a        The engine discards what it has taken of the
   stopped string is presented.                    stopped strings.
   ==============================================  ============================================

4 Obligations of the L2
=======================

The L2 answers every request with one grant, holds no grant, credit or snoop
while ``l2_link_ready`` is low, and waits on a snoop hit only as the
interface description, section 5.2, states. It orders the engine's write-outs
before every store that the core issues after a response. It keeps four grant
credits, and the engine holds sixteen request and sixteen write-out credits.

5 Test
======

Scan is full, with 36 chains brought to ``scan_in`` and ``scan_out`` at the
west edge: four for each partition and four for the top's own registers. In
shift mode ``test_mode`` and ``scan_en`` are high and ``tclk`` runs at
100 MHz.

6 Power
=======

The block takes one supply and one ground, fed at its M9 straps at bump
points on a 50 um pitch. Its share of the 2% static IR drop limit is 0.7% in
each partition and 1.3% at the top, with each SRAM counted at 8 mW.
