source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LEVEL_DIR)/pdn.odb
read_sdc $::env(SDC)
set_thread_count $::env(FLOW_THREADS)

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# port buffers, so that repair can tree the scan enable and other port nets
buffer_ports

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# buffers from timing-driven placement need their supplies
global_connect

# legal positions for the scan order and the floorplan checks
set_placement_padding -global -left 1 -right 1
detailed_placement

write_db $::env(LEVEL_DIR)/global_place.odb
