.. ===========================================================================
.. 17_top_signoff_trial.rst : first sign-off of the top's netlist and layout
.. ===========================================================================

==================================================
Run 17: top sign-off trial, net names and slew ECO
==================================================

``signoff run signoff/fse_top.toml --only logic,layout,decks,timing,gatesim``
ran on the top of run 14, on six cores beside other runs, to find every
class of miss before the whole run. It found five, and a first whole run on
the new grid a sixth.

1 Net names
===========

Every check that reads the top's final netlist stopped at once:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 43 s
           error run: yosys exited with 1: .../layout/final.v:228939: ERROR: Cannot
           add cell `\scan_en_tree_0_1' because a signal with the same name was
           already created at .../layout/final.v:68744.7-68744.23!

The scan-enable tree's buffers and their nets shared 303 names. The
partition's clock stage already renamed such nets, and the top's did not.
It now does (commit ``5ad5e25``). Layout, timing and the final checks came
out the same, and the second trial read the netlist in every check.

2 Unread inputs
===============

``structure`` failed on 25 unread inputs: ``req_cfg_data[31:13]``, since no
configuration register has bits above 12, and ``snp_addr[5:0]``, since a
snoop names a whole line. Both follow the interface description (sections 1,
3 and 5.2) and are listed under ``[[allow]]`` with that reason. The check
then passed, 7 of 7.

3 Slew on one spine net
=======================

.. code-block:: text

   FAIL  electrical   21 of 25 items passed, 1188 s
           fail slew/func_aged/SS: 2 pins over; worst u_bank2/gnt_data[200]
           0.1211 ns (at most 0.1199), rebuffer74982/A 0.1202 ns (at most 0.12)

Both pins are loads of one net, driven by a BUFx12f in SLVT just east of
the keep-out, with both loads about 50 um away on its west side, so the wire
passes over or round the keep-out and no faster driver exists. The route stage repairs on
global-route parasitics, which read these slews just under the limit. A
scripted ECO stage now runs on the routed database (``flow/fse_top/eco.tcl``,
commit ``12f9e17``). It takes every pin within 5% of its limit on the
extracted routes, moves its driver to the next faster flavour in place where
one exists, and otherwise puts a BUFx4 at the middle of the late loads,
legalizes it alone and routes the touched nets again.

.. table:: Slew ECO

   ==========================================  ========
   Figure                                      Value
   ==========================================  ========
   pins within 5% of the 120 ps limit          2
   drivers moved to a faster flavour           0
   buffers inserted before late loads          1
   router violations after the ECO             0
   pins left within the margin                 0
   setup at SS / hold at FF after the ECO      +49.5 / +14.1 ps
   stage time on six threads                   4 minutes
   ==========================================  ========

4 Partition scan inputs
=======================

``equiv`` and ``rtl`` each failed one item on the same 32 pins:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 927 s
           fail macros: 32 of 9072 macro inputs differ from the synthesised
           netlist: u_bank7/scan_in[0], u_bank7/scan_in[1], ...
           note: 32 registers of the final netlist have no partner:
           scan_in_0_retime, scan_in_10_retime, ...
   FAIL  rtl          4 of 6 items passed, 1748 s
           error registers: 2 of 5227 registers' next states are undecided,
           with differences elsewhere: u_intake.g_queue[0].bank[2], ...
           fail macros: 32 of 9072 macro inputs differ from the RTL: ...

Each partition chain enters through a retiming flop beside the west edge,
which the stitch script adds. The checks compare the partitions' ``scan_in``
pins in functional mode, where the partition reads them only through scan
flops whose enable is held at 0, as its own ``rtl`` check proves. The
configuration's ``[[inserted]]`` entry accepts only the top's own ports
(``u_bank*/scan_in*`` was refused: "matches no port of the final netlist"),
so the three items stand in ``signoff/pending`` with a 'tool:' reason. The
two undecided registers follow from the same pins, since the random runs
stop at those differences. The equivalence check of the synthesized top
against the RTL passes, as does sign-off's comparison of the final netlist
with the synthesized one on every register, and the gate-level scan flush
(run 15) shows every chain intact through its retiming flops. Putting the
retiming flops into the RTL would remove the three items.

5 Static drop
=============

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 3190 s
           fail drop/VDD: 3.826 % (at most 1.3), 26.8 mV at clkbuf_leaf_6__10573_ (51.732, 134.19)
           fail drop/VSS: 3.8033 % (at most 1.3), 26.6 mV at clkbuf_leaf_6__10573_ (51.732, 133.92)

The drop grew from the spine's edges (3.7 mV between y = 80 and 90 um) to
its middle (26.8 mV at y = 130 um). The floorplan had kept M6 straps to
10.8 um bands along the partitions, to leave the bus band's M6 to the
spine's buses, so the middle was fed sideways over the 0.12 um M5 straps.
The M8 segments between the 25 um M9 straps carried up to 3.3 mA each, at
0.4 ohm a square. The partitions' own nodes read 12 to 13 mV at the top.

Three M6 strap pairs now cross the bus band 21.6 um apart, and M8 and M9
stand at a 12.5 um pitch (commit ``d283ce6``). The rebuilt top met its
timing and routed clean, with less overflow than before.

.. table:: Top before and after the grid change, flow figures

   ==================================  ==================  ==================
   Figure                              Run 14 and ECO      Grid change
   ==================================  ==================  ==================
   setup, SS func_aged                 +49.5 ps            +46.4 ps
   hold, FF func_aged                  +14.1 ps            +6.8 ps
   clock skew / slew at SS             16.6 / 59.9 ps      25.0 / 60.7 ps
   clock slew at TT                    57.2 ps             53.8 ps
   trunk wire on M6 and M7             97.8%               98.5%
   SLVT share                          10.7%               7.4%
   cells, taps and fill left out       64,241              64,972
   gcells over capacity after repair   219 (69 near the    133 (60 near the
                                       keep-out)           keep-out)
   router violations                   0                   0
   pins within 5% of the slew limit    2, one buffer       0
   ==================================  ==================  ==================

The drop on the new grid is measured by the whole sign-off run (run 19).

6 Scan-enable slews
===================

The first whole run on the new grid was stopped after this:

.. code-block:: text

   FAIL  electrical   21 of 25 items passed, 1105 s
           fail slew/func_aged/SS: 26 pins over; worst u_tracker.gnt_entry[2]$_DFF_P_/SE
           0.1584 ns (at most 0.12), u_tracker.gnt_data[508]$_DFF_P_/SE 0.1583 ns (at most 0.12)

The scan enable is held at 0 in every mode, so the timer gave its tree no
slew and the ECO had looked only at switching nets. The ECO now lifts the
case analysis on ``scan_en`` while it looks for misses, takes the misses
again after the flavour swaps, and splits a net's late loads into groups of
nearby pins with a buffer each, for up to three rounds (commit ``e97c1cb``).

.. table:: Slew ECO on the final top

   ==========================================  ========
   Figure                                      Value
   ==========================================  ========
   pins within 5% of the 120 ps limit          27
   drivers moved to a faster flavour           3
   buffers inserted before late loads          5
   pins left within the margin                 0
   router violations after the ECO             0
   setup at SS / hold at FF after the ECO      +46.4 / +6.8 ps
   ==========================================  ========

7 Passed
========

``size``, ``placement``, ``grid``, ``crossings``, ``macros``, ``parasitics``,
``slack`` (72 of 72), ``corners``, ``lvs`` and ``power`` passed in the trial.
