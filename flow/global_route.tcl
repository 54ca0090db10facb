source $::env(FLOW_DIR)/corners.tcl
read_db $::env(LEVEL_DIR)/cts.odb
set_thread_count $::env(FLOW_THREADS)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# keep a share of every layer for the detailed router
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# a route with overflow stops the flow here, with its congestion map kept
set congestion $::env(LEVEL_DIR)/congestion.rpt
pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose} message]} {
  write_db $::env(LEVEL_DIR)/global_route_failed.odb
  puts "global route failed: $message"
  exit 1
}

estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_corners global_route_first

# repair on route parasitics, rerouting what moved
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -repair_tns $::env(SETUP_REPAIR_TNS) -max_passes 50
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
report_corners global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators
source $::env(FLOW_DIR)/clock_report.tcl

write_db $::env(LEVEL_DIR)/global_route.odb
