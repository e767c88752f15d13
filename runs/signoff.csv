name,figure,value
sme_partition,bench_cycles,66877
sme_partition,bench_gbps,100
sme_partition,bench_gbps_max_frame,100
sme_partition,bench_latency_cycles,9
sme_partition,bench_load_end_ns,42691.5
sme_partition,bench_load_start_ns,41401.3
sme_partition,bench_partial_change_pct,34.1
sme_partition,bench_partial_match_pct,50.3
sme_partition,bench_shift_end_ns,552.87
sme_partition,bench_shift_start_ns,52.87
sme_partition,cell_area_um2,8569.89
sme_partition,core_area_um2,16519.1
sme_partition,die_area_um2,40515.3
sme_partition,excepted_endpoints,262
sme_partition,exceptions,7
sme_partition,hold_slack_ns,0.000739
sme_partition,multicycles,3
sme_partition,period_ns,0.64
sme_partition,power_mw,69.1959
sme_partition,setup_slack_ns,2e-06
sme_partition,synth_cells,34312
sme_partition,timed_endpoints,46826
sme_partition,wire_length_um,809943
sme_slice,bench_cycles,66877
sme_slice,bench_gbps,100
sme_slice,bench_gbps_max_frame,100
sme_slice,bench_latency_cycles,9
sme_slice,bench_load_end_ns,42691.5
sme_slice,bench_load_start_ns,41401.3
sme_slice,bench_partial_change_pct,34.1
sme_slice,bench_partial_match_pct,50.3
sme_slice,bench_shift_end_ns,552.87
sme_slice,bench_shift_start_ns,52.87
sme_slice,cell_area_um2,6873.06
sme_slice,core_area_um2,202322
sme_slice,die_area_um2,206467
sme_slice,excepted_endpoints,236
sme_slice,exceptions,14
sme_slice,hold_slack_ns,0.007177
sme_slice,max_delays_ns,0.64
sme_slice,period_ns,0.64
sme_slice,power_mw,319.77
sme_slice,setup_slack_ns,0.002285
sme_slice,synth_cells,35400
sme_slice,timed_endpoints,36895
sme_slice,wire_length_um,421441
