name,figure,value
azov_hge,bench_bist_cycles,2641
azov_hge,bench_latency_cycles,28
azov_hge,bench_peak_samples_per_kcycle,1000
azov_hge,bench_samples_per_kcycle,903
azov_hge,bench_stride_samples_per_kcycle,956
azov_hge,cell_area_um2,10646.5
azov_hge,core_area_um2,302222
azov_hge,die_area_um2,304706
azov_hge,excepted_endpoints,2716
azov_hge,exceptions,10
azov_hge,hold_slack_ns,-0.026647
azov_hge,max_delays_ns,11
azov_hge,period_ns,1
azov_hge,power_mw,367.544
azov_hge,setup_slack_ns,-0.06301
azov_hge,synth_cells,38163
azov_hge,timed_endpoints,87001
azov_hge,wire_length_um,1.18027e+06
hge_level,bench_latency_cycles,16
hge_level,bench_peak_samples_per_kcycle,1000
hge_level,cell_area_um2,8653.24
hge_level,core_area_um2,24506.7
hge_level,die_area_um2,25205.3
hge_level,excepted_endpoints,0
hge_level,exceptions,3
hge_level,hold_slack_ns,0.007863
hge_level,period_ns,1
hge_level,power_mw,39.1514
hge_level,setup_slack_ns,0.008854
hge_level,synth_cells,56879
hge_level,timed_endpoints,45150
hge_level,wire_length_um,488960
