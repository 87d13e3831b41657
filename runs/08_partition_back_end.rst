.. ===========================================================================
.. 08_partition_back_end.rst : partition clock tree, route and GDS
.. ===========================================================================

==================================================
Run 08: partition clock tree, routing and GDS
==================================================

The partition was taken from the netlist of commit ``a36ea8c`` (32 string
slots) through floorplan, scan, placement, clock tree, routing, fill and GDS
with ``make bank-finish bank-views`` on eight threads, in 5 minutes. Figures
are the flow's own, on extracted routes.

.. table:: Partition timing on extracted routes

   ==========  ===============  ===========  ==========  ==========  ==========
   Scene       Mode             Setup (ps)   Hold (ps)   Skew (ps)   Slew (ps)
   ==========  ===============  ===========  ==========  ==========  ==========
   SS          func_aged        +60.9        +32.7       21.8        48.7
   FF          func_aged        +220.9       +8.6        15.5        32.5
   TT          func_aged        +158.8       +18.1       17.0        36.0
   fresh_SS    func_fresh       +80.3        +37.5       21.2        48.7
   fresh_FF    func_fresh       +223.0       +11.2       15.5        32.5
   shift_FF    shift_aged       +5814.5      +8.9        15.5        32.5
   ==========  ===============  ===========  ==========  ==========  ==========

.. table:: Partition layout

   ==========================================  ===========
   Figure                                      Value
   ==========================================  ===========
   clock insertion, SS mean                    144.2 ps
   trunk wire on M5 and M6                     96.2%
   router violations                           0
   utilization (cells, taps and SRAM)          53.80%
   cells, taps and fill left out               27,770
   SLVT / LVT / RVT share                      1.7 / 4.4 / 93.9%
   SRAM inputs behind hold buffers             0
   ==========================================  ===========

Earlier trials of this flow found three faults. Nets of the scan-enable tree
shared their buffers' names, so the final netlist could not be read and 264
nets went unextracted; such nets are now renamed. Once extracted, those nets
had 200 to 250 ps edges against the 120 ps limit, because the tree is held
constant in every mode and no repair had seen it; the clock stage now
repairs it. The shift-mode port budgets were read before their own timing
scene existed, which gave a false -91 ps hold and 5,390 needless hold
buffers; every mode's constraints are now read again once all scenes exist.

Utilization is 0.8 points over the 53% target. The outline was sized for the
netlist before the 32 string slots, and has not been resized since.
