name,figure,value
fse_bank,bench_lines_per_cycle,1
fse_bank,cell_area_um2,4703.27
fse_bank,core_area_um2,11961.4
fse_bank,die_area_um2,12201.4
fse_bank,excepted_endpoints,0
fse_bank,exceptions,1
fse_bank,hold_slack_ns,0.007352
fse_bank,period_ns,1
fse_bank,power_mw,15.2495
fse_bank,setup_slack_ns,0.087993
fse_bank,synth_cells,21239
fse_bank,timed_endpoints,55952
fse_bank,wire_length_um,236076
fse_top,bench_lines_per_cycle,1
fse_top,cell_area_um2,13966
fse_top,core_area_um2,168629
fse_top,die_area_um2,168629
fse_top,excepted_endpoints,0
fse_top,exceptions,2
fse_top,hold_slack_ns,0.010157
fse_top,period_ns,1
fse_top,power_mw,175.174
fse_top,setup_slack_ns,0.062589
fse_top,synth_cells,30196
fse_top,timed_endpoints,85320
fse_top,wire_length_um,2.31808e+06
