name,figure,value
hle_bank,bench_accept_pct,105.206
hle_bank,bench_accept_pct_hot,100
hle_bank,bench_latency_max,12
hle_bank,bench_window_end_ns,8386.2
hle_bank,bench_window_start_ns,1562.3
hle_bank,cell_area_um2,1901.68
hle_bank,core_area_um2,6487.95
hle_bank,die_area_um2,13802.9
hle_bank,excepted_endpoints,0
hle_bank,exceptions,1
hle_bank,fmax_ss_ghz,1.53736
hle_bank,hold_slack_ns,0.009376
hle_bank,period_ns,0.833
hle_bank,power_mw,9.14365
hle_bank,setup_slack_ns,0.182533
hle_bank,synth_cells,8818
hle_bank,timed_endpoints,17354
hle_bank,wire_length_um,133843
mullite_hle,bench_accept_pct,105.206
mullite_hle,bench_accept_pct_hot,100
mullite_hle,bench_latency_max,12
mullite_hle,bench_window_end_ns,8386.2
mullite_hle,bench_window_start_ns,1562.3
mullite_hle,cell_area_um2,5554.62
mullite_hle,core_area_um2,74057.8
mullite_hle,die_area_um2,76549.2
mullite_hle,excepted_endpoints,16438
mullite_hle,exceptions,7
mullite_hle,fmax_ss_ghz,1.25699
mullite_hle,hold_slack_ns,0.011198
mullite_hle,max_delays_ns,10.833
mullite_hle,period_ns,0.833
mullite_hle,power_mw,65.9049
mullite_hle,setup_slack_ns,0.03745
mullite_hle,synth_cells,23771
mullite_hle,timed_endpoints,44826
mullite_hle,wire_length_um,733931
mullite_hle_stash_mark,bench_accept_pct,105.802
mullite_hle_stash_mark,bench_accept_pct_hot,99.981
mullite_hle_stash_mark,bench_latency_max,12
mullite_hle_stash_mark,bench_window_end_ns,9754.9
mullite_hle_stash_mark,bench_window_start_ns,2029.8
mullite_hle_stash_mark,cell_area_um2,5306.14
mullite_hle_stash_mark,core_area_um2,74057.8
mullite_hle_stash_mark,die_area_um2,76549.2
mullite_hle_stash_mark,excepted_endpoints,15064
mullite_hle_stash_mark,exceptions,7
mullite_hle_stash_mark,hold_slack_ns,0.012157
mullite_hle_stash_mark,max_delays_ns,10.943
mullite_hle_stash_mark,period_ns,0.943
mullite_hle_stash_mark,power_mw,64.2939
mullite_hle_stash_mark,setup_slack_ns,0.055343
mullite_hle_stash_mark,synth_cells,21777
mullite_hle_stash_mark,timed_endpoints,41443
mullite_hle_stash_mark,wire_length_um,721153
