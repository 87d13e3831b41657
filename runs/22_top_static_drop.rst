.. ===========================================================================
.. 22_top_static_drop.rst : the top's static drop, where it arises and the grid
.. ===========================================================================

================================
Run 22: the top's static drop
================================

Run 19 failed sign-off's static drop check at 2.70% on VDD and 2.28% on VSS
against the top's share of 1.3%. Its files ``ir/VDD.current.csv`` and
``ir/VDD.voltage.csv`` were read to find where the current enters and which
segments carry it. Grid variants were then built on run 19's routed layout by
``flow/fse_top/grid.tcl`` with changed settings, each fed at the bumps that
``flow/fse_top/bumps.py`` derives from its M9 straps, and sign-off's static
drop check was run on each alone.

Where the current flows
-----------------------

The analysis draws each partition's 20.1 mA (14.1 mW) into nine nodes, one on
each of the partition's M6 VDD pins at the partition's centre line
(x = 74.628 um for ``u_bank0``), about 2.2 mA each. The nearest M7 straps of
the top stood 3.7 um east and 7.1 um west of that line, so the current ran
along the pin's 0.288 um M6 first: 1.68 mA over 3.67 um, about 8 mV, before
it reached the 99 M6 to M7 vias of the partition. The largest segments were
on M9 beside the bumps, up to 6.0 mA on a 1.6 um strap, because a bump on a
12.5 um pitch fed one strap. The top's own cells were worst (9.2 mV) at the
spine's edges below the upper partitions.

The top draws 39.7 mW of its own on the workload. By class, read from
``power/instances.tsv``:

.. table:: The top's own power by class (run 19)

   ==============================  =====  ========  =====
   Class                           Cells  mW        Share
   ==============================  =====  ========  =====
   repeaters and buffers           42012  29.74     74.9%
   clock tree                      1874   4.32      10.9%
   registers                       5291   4.09      10.3%
   logic                           12078  0.92      2.3%
   inverters                       3722   0.64      1.6%
   ==============================  =====  ========  =====

The spine's repeaters dominate: they drive the intake, grant and write-out
buses across up to 560 um. The bus plan was not changed here. Their current
is spread along the spine, and the grid below carries it within the share.

Grid variants
-------------

.. table:: Static drop of the grid variants on run 19's layout

   =======  ==================================================  ======  ======  ==========  =========
   Variant  Change                                              VDD     VSS     Partitions  Top cells
   =======  ==================================================  ======  ======  ==========  =========
   run 19   as built                                            2.70%   2.28%   18.9 mV     9.2 mV
   e1       M7 over each partition at 5.4 um a net              2.11%   1.79%   14.8 mV     8.9 mV
   e2       e1, M8 and M9 2.0 um wide, M5 0.216 um              1.50%   -       10.5 mV     6.2 mV
   e3       e2, M8 and M9 on a 6.25 um pitch                    0.73%   0.85%   5.1 mV      4.3 mV
   e4       e3 with M5 as built (0.12 um)                       0.87%   -       5.1 mV      6.1 mV
   =======  ==================================================  ======  ======  ==========  =========

A dash marks a rail whose analysis was not waited for. The partitions' column
gives the worst of their supply nodes, and the top cells' column the worst
of the top's own cells, both on VDD. With the finer M7 a VDD strap lies on
each partition's centre line, so the analysis's nine feed nodes sit on vias.
On a 6.25 um pitch every bump feeds two or three M9 straps, and the
wider M8 and M9 carry the spread. The M5 straps stay at 0.12 um (e4), which
costs 1.8 mV on the top's cells but leaves the spine's vertical tracks as
they were, since the spine overflowed by 133 gcells in run 17. M8 and M9
carry no signal, and 2.0 um is the widest strap the kit allows on them.

The e4 grid is the one now in ``flow/fse_top/setup.tcl``. It is judged again
by the whole sign-off of the rebuilt top, whose figure counts.
