name,figure,value
fse_bank,bench_lines_per_cycle,0.959961
fse_bank,cell_area_um2,3882.26
fse_bank,core_area_um2,10380.7
fse_bank,die_area_um2,10604.3
fse_bank,excepted_endpoints,0
fse_bank,exceptions,1
fse_bank,hold_slack_ns,0.005749
fse_bank,period_ns,1
fse_bank,power_mw,14.0937
fse_bank,setup_slack_ns,0.094216
fse_bank,synth_cells,16872
fse_bank,timed_endpoints,45368
fse_bank,wire_length_um,201232
fse_top,bench_lines_per_cycle,0.959961
fse_top,cell_area_um2,11828.9
fse_top,core_area_um2,151470
fse_top,die_area_um2,151470
fse_top,excepted_endpoints,0
fse_top,exceptions,2
fse_top,hold_slack_ns,0.008903
fse_top,period_ns,1
fse_top,power_mw,152.457
fse_top,setup_slack_ns,0.052725
fse_top,synth_cells,21670
fse_top,timed_endpoints,81536
fse_top,wire_length_um,2.07785e+06
