name,figure,value
rim_partition,bench_latency_cycles,8
rim_partition,bench_symbol_cycles,26216
rim_partition,cell_area_um2,6163.48
rim_partition,core_area_um2,15199.6
rim_partition,die_area_um2,15739.1
rim_partition,excepted_endpoints,4
rim_partition,exceptions,8
rim_partition,hold_slack_ns,5.4e-05
rim_partition,max_delays_ns,1
rim_partition,period_ns,1
rim_partition,setup_slack_ns,-0.016569
rim_partition,synth_cells,44833
rim_partition,timed_endpoints,13614
rim_partition,wire_length_um,198468
rim_top,bench_latency_cycles,8
rim_top,bench_symbol_cycles,26216
rim_top,cell_area_um2,2296.12
rim_top,core_area_um2,147106
rim_top,die_area_um2,148014
rim_top,synth_cells,6473
rim_top,wire_length_um,0
