name,figure,value
dubhe_vma,bench_cycles_per_symbol,7
dubhe_vma,bench_fit_latency_cycles,23
dubhe_vma,bench_symbol_latency_cycles,13
dubhe_vma,bench_traffic_end_ns,479475
dubhe_vma,bench_traffic_start_ns,681
dubhe_vma,cell_area_um2,1.32671e+06
dubhe_vma,core_area_um2,5.91192e+06
dubhe_vma,die_area_um2,6.02767e+06
dubhe_vma,excepted_endpoints,14244
dubhe_vma,exceptions,10
dubhe_vma,hold_slack_ns,0.054641
dubhe_vma,max_delays_ns,12.5
dubhe_vma,multicycles,3
dubhe_vma,period_ns,12.5
dubhe_vma,power_mw,147.346
dubhe_vma,setup_slack_ns,0.051164
dubhe_vma,synth_cells,100070
dubhe_vma,timed_endpoints,67811
dubhe_vma,wire_length_um,6.34569e+06
