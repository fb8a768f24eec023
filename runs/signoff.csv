name,figure,value
faience_rro,bench_bar_latency_cycles,7
faience_rro,bench_release_interval_cycles,1
faience_rro,bench_update_interval_cycles,2
faience_rro,cell_area_um2,546507
faience_rro,core_area_um2,3.27954e+06
faience_rro,die_area_um2,3.35822e+06
faience_rro,excepted_endpoints,3132
faience_rro,exceptions,12
faience_rro,hold_slack_ns,-1.62434
faience_rro,max_delays_ns,53.333
faience_rro,period_ns,13.333
faience_rro,power_mw,79.1585
faience_rro,setup_slack_ns,-13.41
faience_rro,synth_cells,51706
faience_rro,timed_endpoints,43179
faience_rro,wire_length_um,4.10339e+06
faience_rro_eco,bench_bar_latency_cycles,7
faience_rro_eco,bench_release_interval_cycles,1
faience_rro_eco,bench_update_interval_cycles,2
faience_rro_eco,cell_area_um2,568824
faience_rro_eco,core_area_um2,3.27954e+06
faience_rro_eco,die_area_um2,3.35822e+06
faience_rro_eco,eco_changed_pct,5.83761
faience_rro_eco,excepted_endpoints,3132
faience_rro_eco,exceptions,12
faience_rro_eco,hold_slack_ns,-1.21925
faience_rro_eco,max_delays_ns,53.333
faience_rro_eco,period_ns,13.333
faience_rro_eco,power_mw,80.0205
faience_rro_eco,setup_slack_ns,-9.98623
faience_rro_eco,synth_cells,51706
faience_rro_eco,timed_endpoints,43179
faience_rro_eco,wire_length_um,4.21055e+06
