source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LEVEL_DIR)/scan_chains.odb
read_sdc $::env(SDC)
set_thread_count $::env(FLOW_THREADS)

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# electrical repair
estimate_parasitics -placement
repair_design

# setup repair on placement parasitics
repair_timing -setup -skip_pin_swap -skip_last_gasp -repair_tns 0 -max_passes 50
global_connect

# legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(LEVEL_DIR)/placed.odb
