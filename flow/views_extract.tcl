read_db $::env(DATABASE)

# the kit's rules hold a single process corner, so every corner is extracted
# with model 0 and the files differ only in their headers
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)
