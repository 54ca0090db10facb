read_db $::env(LEVEL_DIR)/routed.odb
set_thread_count $::env(FLOW_THREADS)

# extraction drops the router's patches, so this session writes no database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/routed.spef
