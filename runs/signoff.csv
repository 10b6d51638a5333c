name,figure,value
acl_port,bench_excess_hold_cycles_per_update,0.999
acl_port,bench_latency_after_conflict_cycles,18
acl_port,bench_latency_behind_excess_cycles,18
acl_port,bench_latency_cycles,18
acl_port,bench_port_mpps,700
acl_port,cell_area_um2,5439.84
acl_port,core_area_um2,38499.1
acl_port,die_area_um2,39645.9
acl_port,excepted_endpoints,0
acl_port,exceptions,2
acl_port,hold_slack_ns,0.010754
acl_port,period_ns,0.714
acl_port,power_mw,143.205
acl_port,setup_slack_ns,0.006971
acl_port,synth_cells,27297
acl_port,timed_endpoints,36484
acl_port,wire_length_um,393253
groningen_acl,bench_excess_hold_cycles_per_update,0.999
groningen_acl,bench_latency_after_conflict_cycles,18
groningen_acl,bench_latency_behind_excess_cycles,18
groningen_acl,bench_latency_cycles,18
groningen_acl,bench_port_mpps,700
groningen_acl,cell_area_um2,3739.6
groningen_acl,core_area_um2,216041
groningen_acl,die_area_um2,216796
groningen_acl,excepted_endpoints,118
groningen_acl,exceptions,12
groningen_acl,hold_slack_ns,0.01433
groningen_acl,max_delays_ns,0.7
groningen_acl,period_ns,10
groningen_acl,power_mw,1342.59
groningen_acl,setup_slack_ns,0.020112
groningen_acl,synth_cells,13156
groningen_acl,timed_endpoints,21170
groningen_acl,wire_length_um,581594
groningen_acl_eco,bench_excess_hold_cycles_per_update,0.999
groningen_acl_eco,bench_latency_after_conflict_cycles,18
groningen_acl_eco,bench_latency_behind_excess_cycles,18
groningen_acl_eco,bench_latency_cycles,18
groningen_acl_eco,bench_port_mpps,700
groningen_acl_eco,cell_area_um2,4429.94
groningen_acl_eco,core_area_um2,216041
groningen_acl_eco,die_area_um2,216796
groningen_acl_eco,excepted_endpoints,134
groningen_acl_eco,exceptions,12
groningen_acl_eco,hold_slack_ns,0.006507
groningen_acl_eco,max_delays_ns,0.7
groningen_acl_eco,period_ns,10
groningen_acl_eco,power_mw,600.501
groningen_acl_eco,setup_slack_ns,0.019112
groningen_acl_eco,synth_cells,16807
groningen_acl_eco,timed_endpoints,25410
groningen_acl_eco,wire_length_um,619774
