name,figure,value
hrb_bank,bench_hit_latency_max_cycles,7
hrb_bank,bench_hit_latency_min_cycles,7
hrb_bank,bench_idle_end_ns,12477
hrb_bank,bench_idle_start_ns,10377
hrb_bank,bench_lookup_rate_pct,92
hrb_bank,bench_swap_rate_ratio_pct,100
hrb_bank,bench_workload_end_ns,10350
hrb_bank,bench_workload_start_ns,7350
hrb_bank,cell_area_um2,2599.63
hrb_bank,core_area_um2,12572.4
hrb_bank,die_area_um2,13108.5
hrb_bank,excepted_endpoints,894
hrb_bank,exceptions,8
hrb_bank,hold_slack_ns,0.001802
hrb_bank,max_delays_ns,4.6
hrb_bank,period_ns,1
hrb_bank,power_mw,37.5432
hrb_bank,setup_slack_ns,-0.007079
hrb_bank,synth_cells,10721
hrb_bank,timed_endpoints,17969
hrb_bank,wire_length_um,224187
