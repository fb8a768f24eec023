name,figure,value
faience_rro,bench_bar_latency_cycles,7
faience_rro,bench_release_interval_cycles,1
faience_rro,bench_update_interval_cycles,2
faience_rro,cell_area_um2,593867
faience_rro,core_area_um2,3.27954e+06
faience_rro,die_area_um2,3.35822e+06
faience_rro,excepted_endpoints,3056
faience_rro,exceptions,12
faience_rro,hold_slack_ns,-2.53119
faience_rro,max_delays_ns,53.333
faience_rro,period_ns,13.333
faience_rro,power_mw,81.2475
faience_rro,setup_slack_ns,-9.74098
faience_rro,synth_cells,51060
faience_rro,timed_endpoints,44153
faience_rro,wire_length_um,3.78771e+06
