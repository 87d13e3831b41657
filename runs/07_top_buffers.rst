.. ===========================================================================
.. 07_top_buffers.rst : repair buffering on the top's spine
.. ===========================================================================

=========================================
Run 07: the top's repair buffering
=========================================

The first complete top layout had 83,633 cells, about 69,570 of them
repeaters. Sorting every repeater by the repair step that added it showed
three causes. Timing-driven placement built chains of BUFx2 and BUFx3 about
every 40 um on the spine buses (34,700 cells). Hold repair at the clock tree
padded about 2,200 port registers, 40 to 45 ps each at FF, with small
buffers (5,885 cells). The repair after global routing inserted 23,783
buffers on 23,045 nets against crosstalk, which no limit asks for and which
sign-off does not time.

.. code-block:: text

   Found 81 slew violations
   Found 20799 net(s) into or over blocks that need sharper edges
   Inserted 23783 buffers in 23045 nets

The crosstalk repair was turned off, slew and setup repair were limited to
repeaters of BUFx8 and up, hold was repaired after setup with the delay
cells, and hold at the tree was aimed 15 ps ahead.

.. table:: Top layout before and after

   ==============================  ========  ========
   Figure                          Before    After
   ==============================  ========  ========
   cells (no taps or fill)         83,633    62,236
   repeaters                       69,570    47,064
   SLVT share                      28.6%     8.2%
   trunk wire on M6 and M7         96.3%     97.3%
   gcells over capacity            173       75
   router violations               0         0
   setup SS / hold FF, ps          14.6/6.0  35.9/13.6
   ==============================  ========  ========

Keeping the bus nets on M4 to M6 or M4 to M7 made it worse: M4's higher
capacitance added about 10,000 repeaters at placement, and global routing
then overflowed by 589 to 2,836 gcells. The run used the netlist from before
the 32 string slots, because the partition views had not been rebuilt yet,
and crosstalk on the 560 um buses is now unchecked by any tool.
