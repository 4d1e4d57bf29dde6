name,figure,value
ssu,bench_groups_per_cycle,1
ssu,bench_port_latency_cycles,4
ssu,bench_recovery_cycles,4
ssu,cell_area_um2,11780.3
ssu,core_area_um2,48977.6
ssu,die_area_um2,50961.4
ssu,excepted_endpoints,1739
ssu,exceptions,9
ssu,hold_slack_ns,-0.009808
ssu,max_delays_ns,11.25
ssu,period_ns,1.25
ssu,power_mw,43.8953
ssu,setup_slack_ns,-0.098948
ssu,synth_cells,78058
ssu,timed_endpoints,38927
ssu,wire_length_um,1.50886e+06
