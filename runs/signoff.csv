name,figure,value
hrb_bank,bench_hit_latency_max_cycles,7
hrb_bank,bench_hit_latency_min_cycles,7
hrb_bank,bench_idle_end_ns,12479
hrb_bank,bench_idle_start_ns,10379
hrb_bank,bench_lookup_rate_pct,92
hrb_bank,bench_swap_rate_ratio_pct,98
hrb_bank,bench_workload_end_ns,10352
hrb_bank,bench_workload_start_ns,7352
hrb_bank,cell_area_um2,2590.06
hrb_bank,core_area_um2,12572.4
hrb_bank,die_area_um2,13108.5
hrb_bank,excepted_endpoints,894
hrb_bank,exceptions,8
hrb_bank,hold_slack_ns,0.005102
hrb_bank,max_delays_ns,4.6
hrb_bank,period_ns,1
hrb_bank,power_mw,37.5675
hrb_bank,setup_slack_ns,0.006498
hrb_bank,synth_cells,10721
hrb_bank,timed_endpoints,17957
hrb_bank,wire_length_um,196806
hrb_top,bench_hit_latency_max_cycles,7
hrb_top,bench_hit_latency_min_cycles,7
hrb_top,bench_idle_end_ns,12479
hrb_top,bench_idle_start_ns,10379
hrb_top,bench_lookup_rate_pct,92
hrb_top,bench_swap_rate_ratio_pct,98
hrb_top,bench_workload_end_ns,10352
hrb_top,bench_workload_start_ns,7352
hrb_top,cell_area_um2,11090.9
hrb_top,core_area_um2,158632
hrb_top,die_area_um2,160428
hrb_top,excepted_endpoints,2862
hrb_top,exceptions,24
hrb_top,hit_latency_spread_cycles,0
hrb_top,hold_slack_ns,-0.012224
hrb_top,max_delays_ns,11.75
hrb_top,period_ns,1
hrb_top,power_mw,338.922
hrb_top,setup_slack_ns,-0.102402
hrb_top,synth_cells,45608
hrb_top,timed_endpoints,80329
hrb_top,wire_length_um,1.63545e+06
