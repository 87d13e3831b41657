.. ===========================================================================
.. 18_partition_signoff.rst : whole sign-off run of fse_bank, passed
.. ===========================================================================

============================================
Run 18: whole sign-off run of the partition
============================================

``signoff run signoff/fse_bank.toml -j 4 --record`` ran whole on the
partition of run 14 with the bench of run 16, in the working copy of commit
``d283ce6`` on four cores beside other runs, in 54 minutes. The verdict was
SIGNOFF PASS with 27 checks passed, and the figures were written to
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        72 of 72 items passed, 1422 s
   PASS  rtl          6 of 6 items passed, 1535 s
   PASS  routing      5 of 5 items passed, 1753 s
   PASS  power        4 of 4 items passed, 2676 s
   PASS  ir           2 of 2 items passed, 2829 s
   PASS  clocks       20 of 20 items passed, 2988 s
   PASS  coverage     3 of 3 items passed, 3018 s
   PASS  gatesim      24 of 24 items passed, 3115 s
   PASS  drc          3 of 3 items passed, 3141 s
   PASS  mutants      2 of 2 items passed, 3232 s
   SIGNOFF PASS fse_bank: 27 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record

The table below gives the worst slack of each mode and corner in sign-off.

.. table:: Partition slack in sign-off, in ps

   ============  ======  ======  ======  ======  ======  ======
   Mode          SS              TT              FF
   ------------  --------------  --------------  --------------
   \             Setup   Hold    Setup   Hold    Setup   Hold
   ============  ======  ======  ======  ======  ======  ======
   func_aged     +94.2   +19.4   +188.5  +11.6   +234.9  +5.7
   func_fresh    +130.6  +27.0   +196.8  +17.5   +235.9  +7.6
   shift_aged    +5659   +19.4   +5763   +11.6   +5818   +5.7
   shift_fresh   +5680   +27.0   +5777   +17.5   +5820   +7.6
   ============  ======  ======  ======  ======  ======  ======

Every TNS is 0. The worst hold, +5.7 ps at FF, is a port path from
``scan_in[3]`` to ``in_data_q[420]``'s scan input, timed against the port
budget. Inside the top it reads +9.8 ps flat (run 15). The worst aged setup
path at SS runs from ``u_drain.drain_entry_q[4]`` to ``u_drain.low_q[110]``:

.. code-block:: text

   0.1512 ^ u_drain.drain_entry_q[4]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
   0.2246 ^ u_drain.drain_entry_q[4]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
   ...
   0.9821 ^ u_drain.low_q[110]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   1.1295 ^ u_drain.low_q[110]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  -0.0300    clock uncertainty
  -0.0302    library setup time
   0.0942    slack (MET)

The SRAM's clock to output on the final layout, through the project's
check with the final netlist and parasitics, is 254.2 ps in ``func_aged`` at
SS and 239.8 ps in ``func_fresh``, for 218.0 ps in the view (factors 1.166
and 1.100; review finding R9):

.. code-block:: text

   0.000  127.567 ^ u_sram.u_ram/clk (fakeram7_64x256)
 254.188  381.755 ^ u_sram.u_ram/rd_out[169] (fakeram7_64x256)
   ...
          421.408   slack (MET)
   SRAM clock to output: 254.188 ps derated, 218.000 ps plain, factor 1.1660 (expected 1.166)

.. table:: Partition sign-off figures

   ====================================  ===========================
   Figure                                Value
   ====================================  ===========================
   die                                   119.016 x 89.100 um
   die area                              10,604 um2
   utilization                           52.73%
   cells, taps and fill left out         28,971
   clock skew / latency at SS            21.0 / 142.0 ps
   clock slew at TT                      36.5 ps
   port skew                             11.2 ps
   static IR drop, VDD and VSS           0.558% each (limit 0.7%)
   power on the workload                 14.09 mW (SRAM 10.86 mW)
   router and DRC violations             0 and 0
   coverage, lines and branches          99.3% and 99.1%
   mutants, all and control              29 of 30 and 20 of 20
   gate-level runs                       24 of 24
   ====================================  ===========================

The DRC deck ran on 36 of the die's 108 windows, as sign-off samples them,
and left 18,428 markers of ten rules that stock blocks break too unjudged.
The kit states no antenna rules, so ``antenna`` is not applicable. LVS
traced metal and vias to the cells' pins, since ASAP7 has no LVS deck.
