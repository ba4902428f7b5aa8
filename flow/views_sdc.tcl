source flow/kit.tcl
set mode $::env(VIEW_MODE)
read_db $::env(BUILD_DIR)/6_final.odb
read_corners {ss}
kit_settings
read_spef $::env(BUILD_DIR)/6_final.spef

# port delays written against the built trees
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN).$mode.sdc
write_sdc -no_timestamp $::env(BUILD_DIR)/views/$::env(DESIGN).$mode.sdc
