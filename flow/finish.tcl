source $::env(FLOW_DIR)/corners.tcl
read_db $::env(LEVEL_DIR)/eco.odb
set_thread_count $::env(FLOW_THREADS)

# fill every gap in the rows, taps stay where they are
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the router's patches are lost in extraction, so the layout is written first
write_db $::env(LEVEL_DIR)/final.odb
write_def $::env(LEVEL_DIR)/final.def
write_verilog $::env(LEVEL_DIR)/final.v

# timing on extracted parasitics, each corner reading the same file
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/final.spef
read_spef -corner slow $::env(LEVEL_DIR)/final.spef
read_spef -corner fast $::env(LEVEL_DIR)/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_corners final
source $::env(FLOW_DIR)/clock_report.tcl
