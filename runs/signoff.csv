name,figure,value
rim_partition,bench_latency_cycles,8
rim_partition,bench_symbol_cycles,26216
rim_partition,cell_area_um2,6308.5
rim_partition,core_area_um2,15388.6
rim_partition,die_area_um2,15931.3
rim_partition,excepted_endpoints,12
rim_partition,exceptions,10
rim_partition,hold_slack_ns,0.006024
rim_partition,max_delays_ns,1
rim_partition,period_ns,1
rim_partition,power_mw,26.8875
rim_partition,setup_slack_ns,0.010237
rim_partition,synth_cells,45469
rim_partition,timed_endpoints,14035
rim_partition,wire_length_um,206279
rim_partition.b0,bench_latency_cycles,8
rim_partition.b0,bench_symbol_cycles,26216
rim_partition.b0,cell_area_um2,6308.5
rim_partition.b0,core_area_um2,15388.6
rim_partition.b0,die_area_um2,15931.3
rim_partition.b0,excepted_endpoints,12
rim_partition.b0,exceptions,10
rim_partition.b0,hold_slack_ns,0.005979
rim_partition.b0,max_delays_ns,1
rim_partition.b0,period_ns,1
rim_partition.b0,power_mw,27.3707
rim_partition.b0,setup_slack_ns,0.010238
rim_partition.b0,synth_cells,45362
rim_partition.b0,timed_endpoints,14041
rim_partition.b0,wire_length_um,206659
rim_top,bench_latency_cycles,8
rim_top,bench_symbol_cycles,26216
rim_top,cell_area_um2,2423.66
rim_top,core_area_um2,148767
rim_top,die_area_um2,149680
rim_top,excepted_endpoints,774
rim_top,exceptions,18
rim_top,hold_slack_ns,0.009689
rim_top,max_delays_ns,1
rim_top,period_ns,1
rim_top,power_mw,228.033
rim_top,setup_slack_ns,0.037667
rim_top,synth_cells,6473
rim_top,timed_endpoints,14305
rim_top,wire_length_um,637141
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
