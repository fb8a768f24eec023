name,figure,value
faience_rro,bench_bar_latency_cycles,7
faience_rro,bench_release_interval_cycles,1
faience_rro,bench_update_interval_cycles,2
faience_rro,cell_area_um2,538938
faience_rro,core_area_um2,3.27954e+06
faience_rro,die_area_um2,3.35822e+06
faience_rro,excepted_endpoints,3252
faience_rro,exceptions,12
faience_rro,hold_slack_ns,-1.78763
faience_rro,max_delays_ns,53.333
faience_rro,period_ns,13.333
faience_rro,power_mw,80.2471
faience_rro,setup_slack_ns,-5.53652
faience_rro,synth_cells,51358
faience_rro,timed_endpoints,40589
faience_rro,wire_length_um,4.17579e+06
faience_rro_eco,bench_bar_latency_cycles,7
faience_rro_eco,bench_release_interval_cycles,1
faience_rro_eco,bench_update_interval_cycles,2
faience_rro_eco,cell_area_um2,562929
faience_rro_eco,core_area_um2,3.27954e+06
faience_rro_eco,die_area_um2,3.35822e+06
faience_rro_eco,eco_changed_pct,6.39698
faience_rro_eco,excepted_endpoints,3252
faience_rro_eco,exceptions,12
faience_rro_eco,hold_slack_ns,-0.306553
faience_rro_eco,max_delays_ns,53.333
faience_rro_eco,period_ns,13.333
faience_rro_eco,power_mw,81.0258
faience_rro_eco,setup_slack_ns,-13.9814
faience_rro_eco,synth_cells,51358
faience_rro_eco,timed_endpoints,40589
faience_rro_eco,wire_length_um,4.26235e+06
