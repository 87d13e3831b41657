.. ===========================================================================
.. 36_shift_hold.rst : hold of every scene checked at the top's finish
.. ===========================================================================

===============================================
Run 36: hold in every scene at the top's finish
===============================================

The top's finish stage reported its scenes and failed on none, while the
partition's finish fails on any scene that misses. The top's last hold
repair was in the route stage, on global-route estimates, and the ECO timed
only ``func_aged``. This run rebuilt the layouts of run 34 on this build
machine (commit ``da30082``, the same 76,853 cells in the top), read them
with sign-off's timer and with the layout's own, and added the checks.

Sign-off's timer
----------------

``signoff run signoff/fse_top.toml --only slack`` on the rebuild gives
the figures of run 34, among them hold +1.4 ps in ``shift_aged`` at FF on
``sd_data[300]`` to ``u_intake.g_beat[1].beat[300]``. That register sits
behind the intake's clock gate, and the hold report shows its clock
through ``u_intake.g_beat[1].u_gate.u_icg/GCLK``:

.. code-block:: text

   0.2722 ^ u_intake.g_beat[1].u_gate.u_icg/GCLK (ICGx6p67DC_ASAP7_75t_SL)
   0.2911 ^ clkbuf_1_1__f__11060_/Y (BUFx12f_ASAP7_75t_SL)
   0.3213 ^ clkbuf_leaf_10__11060_/Y (BUFx12f_ASAP7_75t_SL)
   0.3256 ^ u_intake.g_beat[1].beat[300]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.0014   slack (MET)

The kit's Liberty conditions each clock gate's first clock arc on
``(ENA) + (!ENA * SE)``, which in OpenSTA leaves the registers behind it
unclocked where ``scan_en`` is held at 1. Sign-off times with run-time
copies of the sequential Liberty files from which that one condition is
removed (ten cells, one arc each), so its shift modes do time these
registers, and ``signoff/pending`` needs no row for them.

The layout's timer
------------------

With the finish failing on every scene, as the partition's does, the
rebuilt top stopped there:

.. code-block:: text

   final: setup 54.7 ps at SS, hold -1.4 ps at FF, trunk 98.3 % on M6/M7, SLVT 8.5 %
   Error: finish.tcl, 181 timing: FF hold -1.4 ps, shift_FF hold -2.9 ps

Both misses are inputs into the intake's beat registers (``sd_data[289]``
and ``sd_data[300]``). Sign-off reads the same paths at +3.0 and +1.4 ps.
The port budgets count from the register whose clock arrival lies nearest
the mean at every corner loaded, and a session with several corners picks
another register than sign-off's one-corner runs do. The same layout read
+4.3 and +2.9 ps inside the ECO's session, whose constraints had been read
before its edits, and -1.4 and +8.1 ps in a fresh session of three scenes.
A fresh session of the finish's nine scenes repeats the finish exactly, and
fill, tried as a cause, moved hold by under 0.1 ps.

A new stage, ``5_5_hold``, therefore reads the ECO's database and
extraction in the finish's nine scenes, repairs hold to 2 ps in every scene
with the route stage's cells, routes the new cells and extracts again. On
the rebuilt layout of run 34 it added 1,911 cells in one round and left
hold at +13.5 ps and setup at +48.4 ps, with no routing violation. The
repair found 7 endpoints under the margin, resized 156 cells and inserted
the 1,911 cells, 0.1% of the area, and overshot to +13.5 ps. So many cells
for seven endpoints is the repair's own choice, and where they sit was not
traced; a stage that inserts delay cells at the missing endpoints alone
would take far fewer. The finish and the hold stage share the routing of new cells with
the ECO.

Flat timing now also runs ``shift_aged`` and ``shift_fresh`` at SS and FF,
each in a session of one corner. On the layouts of the new tracker
(commit ``0ad3a7a``, before run 37) every run meets timing:

.. code-block:: text

   flat shift_aged SS: setup +5429.8 ps TNS 0.0, hold +25.2 ps TNS 0.0
   flat shift_aged FF: setup +5708.7 ps TNS 0.0, hold +8.8 ps TNS 0.0
   flat shift_fresh SS: setup +5478.1 ps TNS 0.0, hold +25.2 ps TNS 0.0
   flat shift_fresh FF: setup +5718.1 ps TNS 0.0, hold +11.2 ps TNS 0.0

On those layouts the hold stage found nothing under 2 ps and added no cell.
Its repair path has run only on the rebuild of run 34 above.
