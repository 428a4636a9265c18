name,figure,value
mob,bench_alias_latency_cycles,4
mob,bench_cycles,2631
mob,bench_fwd_latency_cycles,4
mob,bench_ops_per_cycle,3
mob,cell_area_um2,7985.92
mob,core_area_um2,24854.9
mob,die_area_um2,26275.3
mob,excepted_endpoints,672
mob,exceptions,10
mob,hold_slack_ns,-0.062029
mob,max_delays_ns,1.25
mob,period_ns,1.25
mob,power_mw,59.1755
mob,setup_slack_ns,-0.117695
mob,synth_cells,42140
mob,timed_endpoints,35646
mob,wire_length_um,968814
mob_eco,bench_alias_latency_cycles,4
mob_eco,bench_cycles,2634
mob_eco,bench_fwd_latency_cycles,4
mob_eco,bench_ops_per_cycle,3
mob_eco,cell_area_um2,8013.4
mob_eco,core_area_um2,24854.9
mob_eco,die_area_um2,26275.3
mob_eco,eco_cells_changed,173
mob_eco,excepted_endpoints,676
mob_eco,exceptions,10
mob_eco,hold_slack_ns,-0.186468
mob_eco,max_delays_ns,1.25
mob_eco,period_ns,1.25
mob_eco,power_mw,59.4119
mob_eco,setup_slack_ns,-1.86448
mob_eco,synth_cells,42485
mob_eco,timed_endpoints,35718
mob_eco,wire_length_um,1.00046e+06
