name,figure,value
fecd,bench_latency_cycles,473
fecd,bench_throughput_gbps,230.4
fecd,cell_area_um2,4717.99
fecd,core_area_um2,252040
fecd,die_area_um2,254276
fecd,excepted_endpoints,820
fecd,exceptions,14
fecd,hold_slack_ns,0.015052
fecd,max_delays_ns,11
fecd,period_ns,1
fecd,power_mw,283.493
fecd,setup_slack_ns,0.022098
fecd,synth_cells,11866
fecd,timed_endpoints,25456
fecd,wire_length_um,871906
fecd_revb,bench_latency_cycles,473
fecd_revb,bench_throughput_gbps,230.4
fecd_revb,cell_area_um2,4907.41
fecd_revb,core_area_um2,244282
fecd_revb,die_area_um2,246588
fecd_revb,excepted_endpoints,820
fecd_revb,exceptions,14
fecd_revb,hold_slack_ns,0.010119
fecd_revb,max_delays_ns,11
fecd_revb,period_ns,1
fecd_revb,power_mw,284.949
fecd_revb,setup_slack_ns,0.018501
fecd_revb,synth_cells,12063
fecd_revb,timed_endpoints,25456
fecd_revb,wire_length_um,983076
fecd_slice,bench_latency_cycles,473
fecd_slice,bench_throughput_gbps,230.4
fecd_slice,cell_area_um2,8897.5
fecd_slice,core_area_um2,38489.8
fecd_slice,die_area_um2,39393.5
fecd_slice,excepted_endpoints,0
fecd_slice,exceptions,2
fecd_slice,hold_slack_ns,0.003249
fecd_slice,period_ns,1
fecd_slice,power_mw,52.338
fecd_slice,setup_slack_ns,0.003997
fecd_slice,synth_cells,62570
fecd_slice,timed_endpoints,30886
fecd_slice,wire_length_um,648750
