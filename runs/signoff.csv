name,figure,value
hre,bench_cycles,21381
hre,bench_cycles_per_reply,7
hre,bench_drops_no_resource,0
hre,bench_overload_cycles_per_reply,9.8
hre,bench_overload_drops_no_resource,134
hre,bench_reply_latency_max_cycles,39
hre,bench_reply_turnaround_max_cycles,30
hre,bench_reply_turnaround_min_cycles,26
hre,bench_request_spacing_cycles,7
hre,bench_requests_in_flight_max,6
hre,bench_throttle_cycles_per_reply,7
hre,bench_throttle_drops_no_resource,0
hre,bench_traffic_end_ns,16188.8
hre,bench_traffic_start_ns,15175.1
hre,cell_area_um2,5047.73
hre,core_area_um2,146139
hre,die_area_um2,148358
hre,excepted_endpoints,878
hre,exceptions,9
hre,hold_slack_ns,0.007507
hre,max_delays_ns,8.94118
hre,period_ns,0.94118
hre,power_mw,100.962
hre,setup_slack_ns,0.022763
hre,synth_cells,21998
hre,timed_endpoints,44988
hre,wire_length_um,476571
hre_echo_ttl,bench_cycles,21381
hre_echo_ttl,bench_cycles_per_reply,7
hre_echo_ttl,bench_drops_no_resource,0
hre_echo_ttl,bench_overload_cycles_per_reply,9.8
hre_echo_ttl,bench_overload_drops_no_resource,134
hre_echo_ttl,bench_reply_latency_max_cycles,39
hre_echo_ttl,bench_reply_turnaround_max_cycles,30
hre_echo_ttl,bench_reply_turnaround_min_cycles,26
hre_echo_ttl,bench_request_spacing_cycles,7
hre_echo_ttl,bench_requests_in_flight_max,6
hre_echo_ttl,bench_throttle_cycles_per_reply,7
hre_echo_ttl,bench_throttle_drops_no_resource,0
hre_echo_ttl,bench_traffic_end_ns,16188.8
hre_echo_ttl,bench_traffic_start_ns,15175.1
hre_echo_ttl,cell_area_um2,5070.44
hre_echo_ttl,core_area_um2,146139
hre_echo_ttl,die_area_um2,148358
hre_echo_ttl,excepted_endpoints,352
hre_echo_ttl,exceptions,6
hre_echo_ttl,hold_slack_ns,0.009044
hre_echo_ttl,max_delays_ns,0.94118
hre_echo_ttl,period_ns,0.94118
hre_echo_ttl,power_mw,201.558
hre_echo_ttl,setup_slack_ns,0.015304
hre_echo_ttl,synth_cells,21928
hre_echo_ttl,timed_endpoints,36608
hre_echo_ttl,wire_length_um,474295
hre_slice,bench_cycles,21381
hre_slice,bench_cycles_per_reply,7
hre_slice,bench_drops_no_resource,0
hre_slice,bench_overload_cycles_per_reply,9.8
hre_slice,bench_overload_drops_no_resource,134
hre_slice,bench_reply_latency_max_cycles,39
hre_slice,bench_reply_turnaround_max_cycles,30
hre_slice,bench_reply_turnaround_min_cycles,26
hre_slice,bench_request_spacing_cycles,7
hre_slice,bench_requests_in_flight_max,6
hre_slice,bench_throttle_cycles_per_reply,7
hre_slice,bench_throttle_drops_no_resource,0
hre_slice,bench_traffic_end_ns,16188.8
hre_slice,bench_traffic_start_ns,15175.1
hre_slice,cell_area_um2,5956.59
hre_slice,core_area_um2,28844.6
hre_slice,die_area_um2,29811.3
hre_slice,excepted_endpoints,0
hre_slice,exceptions,2
hre_slice,hold_slack_ns,0.010069
hre_slice,period_ns,0.94118
hre_slice,power_mw,24.5652
hre_slice,setup_slack_ns,0.007013
hre_slice,synth_cells,34698
hre_slice,timed_endpoints,39825
hre_slice,wire_length_um,334244
hre_slice_echo_ttl,bench_cycles,21381
hre_slice_echo_ttl,bench_cycles_per_reply,7
hre_slice_echo_ttl,bench_drops_no_resource,0
hre_slice_echo_ttl,bench_overload_cycles_per_reply,9.8
hre_slice_echo_ttl,bench_overload_drops_no_resource,134
hre_slice_echo_ttl,bench_reply_latency_max_cycles,39
hre_slice_echo_ttl,bench_reply_turnaround_max_cycles,30
hre_slice_echo_ttl,bench_reply_turnaround_min_cycles,26
hre_slice_echo_ttl,bench_request_spacing_cycles,7
hre_slice_echo_ttl,bench_requests_in_flight_max,6
hre_slice_echo_ttl,bench_throttle_cycles_per_reply,7
hre_slice_echo_ttl,bench_throttle_drops_no_resource,0
hre_slice_echo_ttl,bench_traffic_end_ns,16188.8
hre_slice_echo_ttl,bench_traffic_start_ns,15175.1
hre_slice_echo_ttl,cell_area_um2,6149.13
hre_slice_echo_ttl,core_area_um2,28844.6
hre_slice_echo_ttl,die_area_um2,29811.3
hre_slice_echo_ttl,excepted_endpoints,0
hre_slice_echo_ttl,exceptions,2
hre_slice_echo_ttl,hold_slack_ns,0.009015
hre_slice_echo_ttl,period_ns,0.94118
hre_slice_echo_ttl,power_mw,49.7488
hre_slice_echo_ttl,setup_slack_ns,0.005649
hre_slice_echo_ttl,synth_cells,34551
hre_slice_echo_ttl,timed_endpoints,32316
hre_slice_echo_ttl,wire_length_um,347996
