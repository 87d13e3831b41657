name,figure,value
fse_bank,bench_lines_per_cycle,1
fse_bank,cell_area_um2,4702.49
fse_bank,core_area_um2,11961.4
fse_bank,die_area_um2,12201.4
fse_bank,excepted_endpoints,0
fse_bank,exceptions,1
fse_bank,hold_slack_ns,0.008688
fse_bank,period_ns,1
fse_bank,power_mw,15.242
fse_bank,setup_slack_ns,0.087055
fse_bank,synth_cells,21239
fse_bank,timed_endpoints,55952
fse_bank,wire_length_um,236185
fse_top,bench_lines_per_cycle,1
fse_top,bench_lines_per_cycle_spread,1
fse_top,bench_lines_per_cycle_spread_wide,1
fse_top,bench_lines_per_cycle_turns,1
fse_top,cell_area_um2,13909.2
fse_top,core_area_um2,168629
fse_top,die_area_um2,168629
fse_top,excepted_endpoints,0
fse_top,exceptions,2
fse_top,hold_slack_ns,0.010199
fse_top,period_ns,1
fse_top,power_mw,175.588
fse_top,setup_slack_ns,0.041271
fse_top,synth_cells,30479
fse_top,timed_endpoints,85384
fse_top,wire_length_um,2.32007e+06
