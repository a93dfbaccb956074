name,figure,value
rebinner,bench_latency_cycles,18
rebinner,bench_view_cycles,46080
rebinner,cell_area_um2,8239.22
rebinner,core_area_um2,36987.9
rebinner,die_area_um2,38701.2
rebinner,excepted_endpoints,1269
rebinner,exceptions,14
rebinner,hold_slack_ns,-0.00419
rebinner,max_delays_ns,10.868
rebinner,period_ns,0.868
rebinner,power_mw,80.1693
rebinner,setup_slack_ns,0.021775
rebinner,synth_cells,61395
rebinner,timed_endpoints,25190
rebinner,wire_length_um,309656
