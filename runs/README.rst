.. ===========================================================================
.. README.rst : table of runs
.. ===========================================================================

================
Banteng-FSE runs
================

Each row below is one run that decided something, with its record. Slack is
the worst at SS in ``func_aged`` unless the row says otherwise, and hold the
worst over SS and FF. A dash means that the run did not reach or measure it.

.. table:: Runs

   ===  ==============================  ==================  ========  ========  =========  ========  ===  ===========================
   Run  Record                          Stage reached       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area or cells
   ===  ==============================  ==================  ========  ========  =========  ========  ===  ===========================
   01   ``01_trial_synthesis.rst``      synthesis, both     +1, +3    0         -          -         -    16,222 and 17,736 cells
   02   ``02_partition_placement.rst``  partition placed    0         0         -          -         -    10,139 um2 die, 50.78%
   03   ``03_top_placement.rst``        top global route    -59.2     -609.1    -          69        -    146,390 um2 die
   04   ``04_first_bench.rst``          bench               -         -         -          -         -    0.557 lines a cycle
   05   ``05_protocol_models.rst``      protocol models     -         -         -          -         -    8.4 M states
   06   ``06_rtl_fixes.rst``            bench, synthesis    +5.9      0         -          -         -    16,873 and 21,678 cells
   07   ``07_top_buffers.rst``          top GDS             +35.9     0         +13.6      75        0    62,236 cells
   08   ``08_partition_back_end.rst``   partition GDS       +60.9     0         +8.6       -         0    53.80%, 27,770 cells
   09   ``09_top_back_end.rst``         top GDS             +37.7     0         +13.5      81        0    65,664 cells
   10   ``10_landing_checks.rst``       landing checks      -         -         -          -         -    9 of 9 checks pass
   11   ``11_partition_signoff.rst``    partition sign-off  +71.8     0         +6.1       -         0    25 of 27 checks pass
   12   ``12_top_coverage.rst``         coverage            -         -         -          -         -    99.5% lines, 99.4% branches
   13   ``13_top_signoff_partial.rst``  top sign-off, part  +49.4     0         +13.2      -         -    4 checks pass, 1 running
   14   ``14_outline_resize.rst``       both levels GDS     +81.3     0         +5.5       219       0    52.73%, 10,604 um2 die
   15   ``15_final_layout_checks.rst``  project checks      +47.3     0         +6.8       -         -    flat timing, all pass
   16   ``16_bench_mutants.rst``        bench, mutants      -         -         -          -         -    29 of 30 and 27 of 30
   17   ``17_top_signoff_trial.rst``    top trial, grid     +46.4     0         +6.8       133       0    64,972 cells
   18   ``18_partition_signoff.rst``    partition sign-off  +94.2     0         +5.7       -         0    SIGNOFF PASS, 27 checks
   19   ``19_top_signoff.rst``          top sign-off        +52.7     0         +8.9       -         0    FAIL on ir, 25 checks pass
   20   ``20_string_order.rst``         RTL, bench, models  -         -         -          -         -    0.227 lines a cycle
   21   ``21_handoff_views.rst``        hand-off views      +51.1     0         +6.4       -         -    99 files, both levels
   22   ``22_top_static_drop.rst``      top grid study      -         -         -          -         -    2.70% to 0.87% on VDD
   23   ``23_throughput_attempts.rst``  RTL, bench          -         -         -          -         -    0.948 lines a cycle
   24   ``24_reclose.rst``              both levels signed  +44.9     0         +7.5       197       0    PASS, and OPEN on the goal
   25   ``25_clean_signoff.rst``        make signoff        +44.9     0         +7.5       -         0    16 of 16 steps, 3 h 10 min
   26   ``26_bench_survivors.rst``      bench, mutants      -         -         -          -         -    28 of 30 and 20 of 20
   27   ``27_release.rst``              release run 1.0     +44.9     0         +7.5       149       0    release PASS and FAIL, goal
   28   ``28_combined_lines.rst``       RTL, bench, models  -         -         -          -         -    1.0 lines a cycle, seeds 1-8
   29   ``29_reclose.rst``              make signoff        +33.9     0         +7.4       669       0    bank PASS, top FAIL on ir
   30   ``30_signoff.rst``              make signoff        +43.8     0         +7.2       243       0    bank PASS, top FAIL on skew
   31   ``31_top_tree.rst``             top layout, checks  +46.6     0         +9.8       196       -    checks pass, verdict lost
   32   ``32_release.rst``              release run 1.1     +62.6     0         +7.4       196       0    PASS both, release PASS both
   33   ``33_rebuild.rst``              release run         +62.6     0         +7.4       196       0    PASS both, release PASS both
   34   ``34_sram_clock_spacing.rst``   release run         +66.4     0         +1.4       181       0    PASS both, release PASS both
   35   ``35_spread_throughput.rst``    RTL, bench          -         -         -          -         -    1.0 lines a cycle, any order
   36   ``36_shift_hold.rst``           top finish, hold    +54.7     0         -2.9       -         -    finish FAIL, then hold stage
   37   ``37_release.rst``              release run 1.2     +41.3     0         +10.2      209       0    PASS both, release PASS both
   38   ``38_spread_bound.rst``         RTL, bench          -         -         -          -         -    25 of 32 spread runs at 4,000
   39   ``39_release.rst``              release run 1.3     +41.3     0         +10.2      209       0    PASS both, release PASS both
   40   ``40_sustained_rate.rst``       bench traces        -         -         -          -         -    96 of 96 spread runs sustained
   41   ``41_slot_backlog_order.rst``   bench               -         -         -          -         -    slot order check, fault caught
   ===  ==============================  ==================  ========  ========  =========  ========  ===  ===========================

The layout pictures ``fse_top_layout.png`` and ``fse_bank_layout.png`` are
generated from the final layouts of run 37, which run 39 rebuilt unchanged, by ``flow/fse_top/image.tcl``
(stage ``6_final``) and ``flow/common/image.tcl``, and scaled to 900 and 700
pixels wide. ``fse_top_keepout.png`` is the top's spine around the keep-out
in the same layout, the zoom of the top's script scaled to 750 pixels wide.
At 900 pixels the top's cells between the partitions draw as black, and
its keep-out shows as the green square.
