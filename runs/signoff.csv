name,figure,value
faaborg_xbar,bench_all_port_min_beats_per_cycle,0.5
faaborg_xbar,bench_all_port_read_bytes_per_cycle,63.998
faaborg_xbar,bench_cycles,18797
faaborg_xbar,bench_lone_port_beats_per_cycle,1
faaborg_xbar,bench_lone_port_write_flits_per_cycle,0.75
faaborg_xbar,bench_read_latency_cycles,11
faaborg_xbar,bench_request_latency_cycles,6
faaborg_xbar,bench_window_end_ns,8514.69
faaborg_xbar,bench_window_start_ns,1010.7
faaborg_xbar,cell_area_um2,27794.9
faaborg_xbar,core_area_um2,77951
faaborg_xbar,die_area_um2,79195.8
faaborg_xbar,excepted_endpoints,10750
faaborg_xbar,exceptions,17
faaborg_xbar,hold_slack_ns,0.004668
faaborg_xbar,max_delays_ns,5.9375
faaborg_xbar,period_ns,0.9375
faaborg_xbar,power_mw,121.216
faaborg_xbar,setup_slack_ns,0.007342
faaborg_xbar,synth_cells,151792
faaborg_xbar,timed_endpoints,167119
faaborg_xbar,wire_length_um,1.5193e+06
