name,figure,value
hre_redirect,bench_latency_max_cycles,7
hre_redirect,bench_redirected_latency_max_cycles,4
hre_redirect,bench_redirected_requests_per_cycle,4
hre_redirect,bench_requests_per_cycle,8
hre_redirect,bench_steady_end_ns,11613.9
hre_redirect,bench_steady_start_ns,9261.9
hre_redirect,bench_transition_requests_per_cycle,5.838
hre_redirect,cell_area_um2,2888.55
hre_redirect,core_area_um2,4480.81
hre_redirect,die_area_um2,4896.4
hre_redirect,excepted_endpoints,0
hre_redirect,exceptions,3
hre_redirect,hold_slack_ns,0.012522
hre_redirect,period_ns,1.176
hre_redirect,power_mw,4.08662
hre_redirect,setup_slack_ns,0.113646
hre_redirect,synth_cells,13266
hre_redirect,timed_endpoints,15386
hre_redirect,wire_length_um,213495
hre_slice,bench_latency_max_cycles,7
hre_slice,bench_redirected_latency_max_cycles,4
hre_slice,bench_redirected_requests_per_cycle,4
hre_slice,bench_requests_per_cycle,8
hre_slice,bench_steady_end_ns,11613.9
hre_slice,bench_steady_start_ns,9261.9
hre_slice,bench_transition_requests_per_cycle,5.838
hre_slice,cell_area_um2,3922.47
hre_slice,core_area_um2,8479.25
hre_slice,die_area_um2,8881.89
hre_slice,excepted_endpoints,0
hre_slice,exceptions,3
hre_slice,hold_slack_ns,0.006646
hre_slice,period_ns,1.176
hre_slice,power_mw,16.6513
hre_slice,setup_slack_ns,0.095645
hre_slice,synth_cells,22908
hre_slice,timed_endpoints,16506
hre_slice,wire_length_um,171937
hre_slice_eco,bench_latency_max_cycles,7
hre_slice_eco,bench_redirected_latency_max_cycles,4
hre_slice_eco,bench_redirected_requests_per_cycle,4
hre_slice_eco,bench_requests_per_cycle,8
hre_slice_eco,bench_steady_end_ns,11613.9
hre_slice_eco,bench_steady_start_ns,9261.9
hre_slice_eco,bench_transition_requests_per_cycle,5.838
hre_slice_eco,cell_area_um2,3933.28
hre_slice_eco,core_area_um2,8479.25
hre_slice_eco,die_area_um2,8881.89
hre_slice_eco,eco_cells,92
hre_slice_eco,excepted_endpoints,0
hre_slice_eco,exceptions,3
hre_slice_eco,hold_slack_ns,0.006691
hre_slice_eco,period_ns,1.176
hre_slice_eco,power_mw,16.6597
hre_slice_eco,setup_slack_ns,0.042324
hre_slice_eco,synth_cells,23091
hre_slice_eco,timed_endpoints,16518
hre_slice_eco,wire_length_um,173064
hre_top,bench_latency_max_cycles,7
hre_top,bench_redirected_latency_max_cycles,4
hre_top,bench_redirected_requests_per_cycle,4
hre_top,bench_requests_per_cycle,8
hre_top,bench_steady_end_ns,11613.9
hre_top,bench_steady_start_ns,9261.9
hre_top,bench_transition_requests_per_cycle,5.838
hre_top,cell_area_um2,2674.02
hre_top,core_area_um2,64799.9
hre_top,die_area_um2,66062.3
hre_top,excepted_endpoints,338
hre_top,exceptions,15
hre_top,hold_slack_ns,0.010498
hre_top,max_delays_ns,11.176
hre_top,period_ns,1.176
hre_top,power_mw,73.7128
hre_top,setup_slack_ns,0.05185
hre_top,synth_cells,8442
hre_top,timed_endpoints,17760
hre_top,wire_length_um,344434
hre_top_eco,bench_latency_max_cycles,7
hre_top_eco,bench_redirected_latency_max_cycles,4
hre_top_eco,bench_redirected_requests_per_cycle,4
hre_top_eco,bench_requests_per_cycle,8
hre_top_eco,bench_steady_end_ns,11613.9
hre_top_eco,bench_steady_start_ns,9261.9
hre_top_eco,bench_transition_requests_per_cycle,5.838
hre_top_eco,cell_area_um2,2674.02
hre_top_eco,core_area_um2,64799.9
hre_top_eco,die_area_um2,66062.3
hre_top_eco,eco_cells,0
hre_top_eco,excepted_endpoints,338
hre_top_eco,exceptions,15
hre_top_eco,hold_slack_ns,0.010498
hre_top_eco,max_delays_ns,11.176
hre_top_eco,period_ns,1.176
hre_top_eco,power_mw,73.7466
hre_top_eco,setup_slack_ns,0.05185
hre_top_eco,synth_cells,8442
hre_top_eco,timed_endpoints,17760
hre_top_eco,wire_length_um,344434
