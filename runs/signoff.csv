name,figure,value
dubhe_vma,bench_cycles_per_symbol,7
dubhe_vma,bench_fit_latency_cycles,23
dubhe_vma,bench_symbol_latency_cycles,13
dubhe_vma,bench_traffic_end_ns,479475
dubhe_vma,bench_traffic_start_ns,681
dubhe_vma,cell_area_um2,1.36711e+06
dubhe_vma,core_area_um2,5.91192e+06
dubhe_vma,die_area_um2,6.02767e+06
dubhe_vma,excepted_endpoints,14846
dubhe_vma,exceptions,10
dubhe_vma,hold_slack_ns,0.051476
dubhe_vma,max_delays_ns,12.5
dubhe_vma,multicycles,3
dubhe_vma,period_ns,12.5
dubhe_vma,power_mw,148.427
dubhe_vma,setup_slack_ns,0.050237
dubhe_vma,synth_cells,106361
dubhe_vma,timed_endpoints,70848
dubhe_vma,wire_length_um,6.20161e+06
