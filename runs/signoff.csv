name,figure,value
rim_partition,bench_latency_cycles,8
rim_partition,bench_symbol_cycles,26216
rim_partition,cell_area_um2,6259.18
rim_partition,core_area_um2,15327.5
rim_partition,die_area_um2,15869.2
rim_partition,excepted_endpoints,12
rim_partition,exceptions,10
rim_partition,hold_slack_ns,0.0017
rim_partition,max_delays_ns,1
rim_partition,period_ns,1
rim_partition,power_mw,26.8714
rim_partition,setup_slack_ns,-0.006415
rim_partition,synth_cells,45474
rim_partition,timed_endpoints,13856
rim_partition,wire_length_um,205498
rim_top,bench_latency_cycles,8
rim_top,bench_symbol_cycles,26216
rim_top,cell_area_um2,2296.12
rim_top,core_area_um2,147106
rim_top,die_area_um2,148014
rim_top,synth_cells,6473
rim_top,wire_length_um,0
