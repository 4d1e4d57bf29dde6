name,figure,value
ssu,bench_groups_per_cycle,1
ssu,bench_port_latency_cycles,4
ssu,bench_recovery_cycles,4
ssu,cell_area_um2,11726.5
ssu,core_area_um2,48977.6
ssu,die_area_um2,50961.4
ssu,excepted_endpoints,1739
ssu,exceptions,9
ssu,hold_slack_ns,-0.001984
ssu,max_delays_ns,11.25
ssu,period_ns,1.25
ssu,power_mw,45.5858
ssu,setup_slack_ns,-0.164224
ssu,synth_cells,75684
ssu,timed_endpoints,38839
ssu,wire_length_um,1.44109e+06
