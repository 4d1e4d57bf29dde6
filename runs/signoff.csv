name,figure,value
ssu,bench_groups_per_cycle,1
ssu,bench_port_latency_cycles,4
ssu,bench_recovery_cycles,4
ssu,cell_area_um2,11870.4
ssu,core_area_um2,48977.6
ssu,die_area_um2,50961.4
ssu,excepted_endpoints,1739
ssu,exceptions,9
ssu,hold_slack_ns,-0.018666
ssu,max_delays_ns,11.25
ssu,period_ns,1.25
ssu,power_mw,46.3608
ssu,setup_slack_ns,-0.105401
ssu,synth_cells,78077
ssu,timed_endpoints,38927
ssu,wire_length_um,1.49227e+06
