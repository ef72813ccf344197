name,figure,value
rim_partition,bench_latency_cycles,8
rim_partition,bench_symbol_cycles,26216
rim_partition,cell_area_um2,6517.35
rim_partition,core_area_um2,15437.5
rim_partition,die_area_um2,15981.1
rim_partition,excepted_endpoints,12
rim_partition,exceptions,10
rim_partition,hold_slack_ns,0.009656
rim_partition,max_delays_ns,1
rim_partition,period_ns,1
rim_partition,power_mw,27.0959
rim_partition,setup_slack_ns,0.003057
rim_partition,synth_cells,45895
rim_partition,timed_endpoints,14047
rim_partition,wire_length_um,211646
rim_partition.b0,bench_latency_cycles,8
rim_partition.b0,bench_symbol_cycles,26216
rim_partition.b0,cell_area_um2,6517.35
rim_partition.b0,core_area_um2,15437.5
rim_partition.b0,die_area_um2,15981.1
rim_partition.b0,excepted_endpoints,12
rim_partition.b0,exceptions,10
rim_partition.b0,hold_slack_ns,0.009656
rim_partition.b0,max_delays_ns,1
rim_partition.b0,period_ns,1
rim_partition.b0,power_mw,27.5899
rim_partition.b0,setup_slack_ns,0.003057
rim_partition.b0,synth_cells,45552
rim_partition.b0,timed_endpoints,14053
rim_partition.b0,wire_length_um,211972
rim_top,bench_latency_cycles,8
rim_top,bench_symbol_cycles,26216
rim_top,cell_area_um2,2449.63
rim_top,core_area_um2,149196
rim_top,die_area_um2,150111
rim_top,excepted_endpoints,774
rim_top,exceptions,18
rim_top,hold_slack_ns,0.010126
rim_top,max_delays_ns,1
rim_top,period_ns,1
rim_top,power_mw,229.812
rim_top,setup_slack_ns,0.016989
rim_top,synth_cells,6473
rim_top,timed_endpoints,14305
rim_top,wire_length_um,642255
rim_top.b0,bench_latency_cycles,8
rim_top.b0,bench_symbol_cycles,26216
rim_top.b0,cell_area_um2,2377.18
rim_top.b0,core_area_um2,148659
rim_top.b0,die_area_um2,149572
rim_top.b0,excepted_endpoints,774
rim_top.b0,exceptions,18
rim_top.b0,hold_slack_ns,0.009407
rim_top.b0,max_delays_ns,1
rim_top.b0,period_ns,1
rim_top.b0,power_mw,231.706
rim_top.b0,setup_slack_ns,0.02161
rim_top.b0,synth_cells,6561
rim_top.b0,timed_endpoints,14309
rim_top.b0,wire_length_um,643934
