read_db $::env(BUILD_DIR)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/views/$::env(DESIGN).lef
