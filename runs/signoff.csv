name,figure,value
kvtr_engine,bench_cycles,11136
kvtr_engine,bench_idle_end_ns,123088
kvtr_engine,bench_sector_cycles,520
kvtr_engine,bench_workload_end_ns,100858
kvtr_engine,bench_workload_start_ns,26052
kvtr_engine,cell_area_um2,326389
kvtr_engine,core_area_um2,4.09127e+06
kvtr_engine,die_area_um2,4.1835e+06
kvtr_engine,excepted_endpoints,8
kvtr_engine,exceptions,10
kvtr_engine,hold_slack_ns,0.071298
kvtr_engine,max_delays_ns,33.333
kvtr_engine,period_ns,11.111
kvtr_engine,power_mw,64.1851
kvtr_engine,setup_slack_ns,0.09081
kvtr_engine,synth_cells,42526
kvtr_engine,timed_endpoints,8849
kvtr_engine,wire_length_um,1.69658e+06
