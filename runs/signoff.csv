name,figure,value
dpe_path,bench_cycles,13870
dpe_path,bench_positions_per_kcycle,1000
dpe_path,cell_area_um2,2872.84
dpe_path,core_area_um2,12676.4
dpe_path,die_area_um2,13168.2
dpe_path,excepted_endpoints,0
dpe_path,exceptions,4
dpe_path,hold_slack_ns,0.007891
dpe_path,period_ns,1
dpe_path,power_mw,36.0744
dpe_path,setup_slack_ns,0.094969
dpe_path,synth_cells,14989
dpe_path,timed_endpoints,13010
dpe_path,wire_length_um,131766
dpe_top,bench_cycles,13870
dpe_top,bench_positions_per_kcycle,1000
dpe_top,cell_area_um2,5771.93
dpe_top,core_area_um2,82410.6
dpe_top,die_area_um2,82659.8
dpe_top,excepted_endpoints,269
dpe_top,exceptions,17
dpe_top,hold_slack_ns,0.002097
dpe_top,max_delays_ns,1
dpe_top,period_ns,1
dpe_top,power_mw,229.927
dpe_top,setup_slack_ns,0.020684
dpe_top,synth_cells,26250
dpe_top,timed_endpoints,31225
dpe_top,wire_length_um,294507
