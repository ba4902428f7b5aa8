source flow/kit.tcl
read_db $::env(BUILD_DIR)/2_floorplan.odb
read_corners
read_sdc $::env(FLOW_SDC)
kit_settings

# synthesis buffers go, repair puts back what the placement needs
remove_buffers

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# buffers from the timing-driven passes need their supplies
global_connect
write_db $::env(BUILD_DIR)/3_1_global_place.odb
