read_db $::env(LEVEL_DIR)/global_route.odb
set_thread_count $::env(FLOW_THREADS)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
source $::env(FLOW_DIR)/cut_spacing.tcl
set kit_spacing [set_cut_spacing V1 $::env(ROUTE_V1_SPACING)]
detailed_route -output_drc $::env(LEVEL_DIR)/route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) \
  -drc_report_iter_step 5 -verbose 1

set_cut_spacing V1 $kit_spacing
write_db $::env(LEVEL_DIR)/routed.odb
