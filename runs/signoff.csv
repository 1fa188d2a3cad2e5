name,figure,value
dpe_path,bench_cycles,13870
dpe_path,bench_positions_per_kcycle,1000
dpe_path,cell_area_um2,2861.67
dpe_path,core_area_um2,12325.6
dpe_path,die_area_um2,12809.9
dpe_path,excepted_endpoints,0
dpe_path,exceptions,4
dpe_path,hold_slack_ns,0.00597
dpe_path,period_ns,1
dpe_path,power_mw,35.9912
dpe_path,setup_slack_ns,0.108759
dpe_path,synth_cells,14989
dpe_path,timed_endpoints,13010
dpe_path,wire_length_um,131154
