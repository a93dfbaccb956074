name,figure,value
rebinner,bench_activity_from_ns,16814.4
rebinner,bench_activity_to_ns,27480.4
rebinner,bench_latency_cycles,18
rebinner,bench_latency_cycles_partial,18
rebinner,bench_view_cycles,46080
rebinner,bench_view_cycles_change,46080
rebinner,bench_view_cycles_partial,46080
rebinner,cell_area_um2,8047.58
rebinner,core_area_um2,36987.9
rebinner,die_area_um2,38701.2
rebinner,excepted_endpoints,1290
rebinner,exceptions,13
rebinner,hold_slack_ns,0.009096
rebinner,max_delays_ns,10.868
rebinner,period_ns,0.868
rebinner,power_mw,79.5809
rebinner,setup_slack_ns,0.009442
rebinner,synth_cells,61339
rebinner,timed_endpoints,25216
rebinner,wire_length_um,304127
rebinner-eco,bench_activity_from_ns,16814.4
rebinner-eco,bench_activity_to_ns,27480.4
rebinner-eco,bench_latency_cycles,18
rebinner-eco,bench_latency_cycles_partial,18
rebinner-eco,bench_view_cycles,46080
rebinner-eco,bench_view_cycles_change,46080
rebinner-eco,bench_view_cycles_partial,46080
rebinner-eco,cell_area_um2,8047.58
rebinner-eco,core_area_um2,36987.9
rebinner-eco,die_area_um2,38701.2
rebinner-eco,excepted_endpoints,1290
rebinner-eco,exceptions,13
rebinner-eco,hold_slack_ns,0.009096
rebinner-eco,max_delays_ns,10.868
rebinner-eco,period_ns,0.868
rebinner-eco,power_mw,79.5809
rebinner-eco,setup_slack_ns,0.009442
rebinner-eco,synth_cells,61339
rebinner-eco,timed_endpoints,25216
rebinner-eco,wire_length_um,304154
