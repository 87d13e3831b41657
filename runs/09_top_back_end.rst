.. ===========================================================================
.. 09_top_back_end.rst : top clock tree, route and GDS on the final partition
.. ===========================================================================

=============================================
Run 09: top clock tree, routing and GDS
=============================================

The top was taken from the netlist of commit ``a36ea8c`` through floorplan,
scan, placement, global route, clock tree, detailed routing, fill and GDS with
``make -f tools/layout_top.mk top-finish`` on eight threads in 11 minutes, on
the partition views of run 08. Figures are the flow's own, on extracted
routes, with the partitions timed by their Liberty views.

.. table:: Top timing on extracted routes

   ==========  ===============  ===========  ==========  ==========  ==========
   Scene       Mode             Setup (ps)   Hold (ps)   Skew (ps)   Slew (ps)
   ==========  ===============  ===========  ==========  ==========  ==========
   SS          func_aged        +37.7        +37.8       23.2        59.4
   FF          func_aged        +250.8       +13.5       23.8        54.5
   TT          func_aged        +171.0       +23.6       20.2        55.0
   fresh_SS    func_fresh       +73.6        +37.8       22.0        59.4
   fresh_FF    func_fresh       +258.7       +14.8       23.9        54.5
   shift_FF    shift_aged       +5725.9      +13.5       23.8        54.5
   ==========  ===============  ===========  ==========  ==========  ==========

The tree is balanced against the partitions' insertion delay from their
views: at SS the partitions' flops are clocked between 5.9 ps before and
25.8 ps after the top's mean (10.6 ps after it on average), and at FF between
2.5 ps before and 29.8 ps after.

.. table:: Top layout

   ==============================================  ===========
   Figure                                          Value
   ==============================================  ===========
   placed worst setup slack, SS func_aged          +50.8 ps
   gcells over capacity after global-route repair  81
   of which within 10 um of the keep-out           20
   trunk wire on M6 and M7                         98.6%
   router violations                               0
   cells, taps and fill left out                   65,664
   SLVT / LVT / RVT share                          8.9 / 24.7 / 66.3%
   ==============================================  ===========

The top's own cells are 3.9 times the plan's 17,000, mostly repeaters on the
spine buses (run 07). Flat timing across the hierarchy and the top's whole
sign-off run were not run.
