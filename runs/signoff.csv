name,figure,value
kvtr_engine,bench_cycles,11136
kvtr_engine,bench_idle_end_ns,147701
kvtr_engine,bench_sector_cycles,520
kvtr_engine,bench_workload_end_ns,121026
kvtr_engine,bench_workload_start_ns,31261
kvtr_engine,cell_area_um2,335915
kvtr_engine,core_area_um2,4.09127e+06
kvtr_engine,die_area_um2,4.1835e+06
kvtr_engine,excepted_endpoints,8
kvtr_engine,exceptions,10
kvtr_engine,hold_slack_ns,0.061385
kvtr_engine,max_delays_ns,39.999
kvtr_engine,period_ns,13.333
kvtr_engine,power_mw,54.0493
kvtr_engine,setup_slack_ns,0.674626
kvtr_engine,synth_cells,43536
kvtr_engine,timed_endpoints,8813
kvtr_engine,wire_length_um,1.7556e+06
