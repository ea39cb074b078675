name,figure,value
lsu_early,bench_load_to_use_cycles,5
lsu_early,bench_loads_per_cycle,1
lsu_early,cell_area_um2,5399.76
lsu_early,core_area_um2,20523.5
lsu_early,die_area_um2,21186.5
lsu_early,excepted_endpoints,1448
lsu_early,exceptions,10
lsu_early,hold_slack_ns,0.01316
lsu_early,max_delays_ns,1.176
lsu_early,period_ns,1.176
lsu_early,power_mw,58.1308
lsu_early,setup_slack_ns,0.022932
lsu_early,synth_cells,25838
lsu_early,timed_endpoints,30694
lsu_early,wire_length_um,327161
