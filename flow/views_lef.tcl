read_db $::env(BUILD_DIR)/$::env(VIEW_SOURCE).odb
write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/views/abstract_raw.lef
