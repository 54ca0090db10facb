read_db $::env(LEVEL_DIR)/placed.odb
write_def $::env(LEVEL_DIR)/placed.def
