name,figure,value
pifo_partition,bench_cycles_per_packet,3
pifo_partition,bench_dequeue_latency,3
pifo_partition,bench_sustained_end_ns,14917.3
pifo_partition,bench_sustained_start_ns,4837.3
pifo_partition,cell_area_um2,3744.04
pifo_partition,core_area_um2,12149.2
pifo_partition,die_area_um2,12639.1
pifo_partition,excepted_endpoints,0
pifo_partition,exceptions,5
pifo_partition,hold_slack_ns,0.009981
pifo_partition,period_ns,1.1199
pifo_partition,power_mw,6.6573
pifo_partition,setup_slack_ns,0.01296
pifo_partition,synth_cells,26926
pifo_partition,timed_endpoints,24926
pifo_partition,wire_length_um,291602
pifo_top,bench_cycles_per_packet,3
pifo_top,bench_dequeue_latency,3
pifo_top,bench_idle_end_ns,8053.9
pifo_top,bench_idle_start_ns,3573.9
pifo_top,bench_one_port_cycles_per_packet,3
pifo_top,bench_one_port_end_ns,13528.5
pifo_top,bench_one_port_start_ns,3448.5
pifo_top,bench_sustained_end_ns,14917.3
pifo_top,bench_sustained_start_ns,4837.3
pifo_top,cell_area_um2,3412.73
pifo_top,core_area_um2,150406
pifo_top,die_area_um2,154950
pifo_top,excepted_endpoints,304
pifo_top,exceptions,9
pifo_top,hold_slack_ns,0.008487
pifo_top,period_ns,1.1199
pifo_top,power_mw,37.9091
pifo_top,setup_slack_ns,0.035231
pifo_top,synth_cells,16719
pifo_top,timed_endpoints,26502
pifo_top,wire_length_um,279344
