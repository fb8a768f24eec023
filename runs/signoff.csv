name,figure,value
faience_rro,bench_bar_latency_cycles,7
faience_rro,bench_release_interval_cycles,1
faience_rro,bench_update_interval_cycles,2
faience_rro,cell_area_um2,605135
faience_rro,core_area_um2,3.27954e+06
faience_rro,die_area_um2,3.35822e+06
faience_rro,excepted_endpoints,2972
faience_rro,exceptions,12
faience_rro,hold_slack_ns,-1.45223
faience_rro,max_delays_ns,53.333
faience_rro,period_ns,13.333
faience_rro,power_mw,80.6574
faience_rro,setup_slack_ns,-12.7016
faience_rro,synth_cells,53933
faience_rro,timed_endpoints,42159
faience_rro,wire_length_um,5.16883e+06
