name,figure,value
balloch_mls,bench_in5_msps,166.8
balloch_mls,bench_in6_msps,333.5
balloch_mls,bench_peak_end_ns,16116
balloch_mls,bench_peak_start_ns,14773
balloch_mls,bench_replay_catchup_cycles,1504
balloch_mls,bench_update_latency_cycles,11
balloch_mls,cell_area_um2,21251.5
balloch_mls,core_area_um2,44954.2
balloch_mls,die_area_um2,46195.3
balloch_mls,excepted_endpoints,3224
balloch_mls,exceptions,10
balloch_mls,hold_slack_ns,9.1e-05
balloch_mls,max_delays_ns,1
balloch_mls,period_ns,1
balloch_mls,power_mw,88.4922
balloch_mls,setup_slack_ns,0.039274
balloch_mls,synth_cells,118159
balloch_mls,timed_endpoints,208022
balloch_mls,wire_length_um,610189
