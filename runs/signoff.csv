name,figure,value
pifo_partition,bench_cycles_per_packet,3
pifo_partition,bench_dequeue_latency,3
pifo_partition,bench_sustained_end_ns,14917.3
pifo_partition,bench_sustained_start_ns,4837.3
pifo_partition,cell_area_um2,3808.19
pifo_partition,core_area_um2,12149.2
pifo_partition,die_area_um2,12639.1
pifo_partition,excepted_endpoints,0
pifo_partition,exceptions,5
pifo_partition,hold_slack_ns,0.008783
pifo_partition,period_ns,1.1199
pifo_partition,power_mw,6.45154
pifo_partition,setup_slack_ns,0.010389
pifo_partition,synth_cells,27048
pifo_partition,timed_endpoints,20514
pifo_partition,wire_length_um,282695
