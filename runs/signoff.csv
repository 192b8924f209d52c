name,figure,value
cte_lane,bench_col_latency,4
cte_lane,bench_cube_cycles,512
cte_lane,bench_idle_end_ns,33645
cte_lane,bench_idle_start_ns,3645
cte_lane,bench_load_end_ns,46725
cte_lane,bench_load_start_ns,10885
cte_lane,cell_area_um2,410865
cte_lane,core_area_um2,1.75371e+06
cte_lane,die_area_um2,1.81333e+06
cte_lane,excepted_endpoints,0
cte_lane,exceptions,2
cte_lane,hold_slack_ns,0.034051
cte_lane,period_ns,10
cte_lane,power_mw,71.6612
cte_lane,setup_slack_ns,0.048978
cte_lane,synth_cells,20594
cte_lane,timed_endpoints,11656
cte_lane,wire_length_um,1.33425e+06
cte_top,bench_col_latency,4
cte_top,bench_cube_cycles,512
cte_top,bench_idle_end_ns,33645
cte_top,bench_idle_start_ns,3645
cte_top,bench_load_end_ns,46725
cte_top,bench_load_start_ns,10885
cte_top,cell_area_um2,664555
cte_top,core_area_um2,1.01053e+07
cte_top,die_area_um2,1.02066e+07
cte_top,excepted_endpoints,4230
cte_top,exceptions,16
cte_top,hold_slack_ns,0.05133
cte_top,max_delays_ns,10
cte_top,period_ns,10
cte_top,power_mw,358.314
cte_top,setup_slack_ns,0.384133
cte_top,synth_cells,11523
cte_top,timed_endpoints,27365
cte_top,wire_length_um,6.07192e+06
