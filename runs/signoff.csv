name,figure,value
fecd,bench_latency_cycles,473
fecd,bench_throughput_gbps,230.4
fecd,cell_area_um2,4273.51
fecd,core_area_um2,265230
fecd,die_area_um2,267526
fecd,excepted_endpoints,820
fecd,exceptions,14
fecd,hold_slack_ns,-0.01504
fecd,max_delays_ns,11
fecd,period_ns,1
fecd,power_mw,284.559
fecd,setup_slack_ns,-0.084733
fecd,synth_cells,11866
fecd,timed_endpoints,25456
fecd,wire_length_um,921863
