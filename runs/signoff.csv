name,figure,value
dorab_lsd,bench_cycles,64905
dorab_lsd,bench_throughput_mpixel_s,850.3
dorab_lsd,bench_workload_end_ns,72747.9
dorab_lsd,bench_workload_start_ns,495.7
dorab_lsd,cell_area_um2,9082.32
dorab_lsd,core_area_um2,35992.8
dorab_lsd,die_area_um2,36956.5
dorab_lsd,excepted_endpoints,320
dorab_lsd,exceptions,18
dorab_lsd,hold_slack_ns,0.003007
dorab_lsd,max_delays_ns,11.176
dorab_lsd,period_ns,1.176
dorab_lsd,power_mw,51.9338
dorab_lsd,setup_slack_ns,0.013407
dorab_lsd,synth_cells,49036
dorab_lsd,timed_endpoints,47448
dorab_lsd,wire_length_um,497997
