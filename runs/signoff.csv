name,figure,value
toyon_pcr,bench_latency_cycles,18960
toyon_pcr,bench_load_end_ns,449093
toyon_pcr,bench_load_start_ns,642.312
toyon_pcr,bench_tile_period_cycles,18867
toyon_pcr,cell_area_um2,782906
toyon_pcr,core_area_um2,2.52208e+06
toyon_pcr,die_area_um2,2.6683e+06
toyon_pcr,excepted_endpoints,8
toyon_pcr,exceptions,17
toyon_pcr,hold_slack_ns,0.00823
toyon_pcr,latency_spread_cycles,0
toyon_pcr,max_delays_ns,7.299
toyon_pcr,period_ns,7.299
toyon_pcr,power_mw,29.1288
toyon_pcr,setup_slack_ns,0.051584
toyon_pcr,synth_cells,44091
toyon_pcr,timed_endpoints,56286
toyon_pcr,wire_length_um,2.92046e+06
