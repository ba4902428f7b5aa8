source flow/kit.tcl
read_db $::env(BUILD_DIR)/4_1_cts.odb
read_corners
kit_settings
estimate_parasitics -placement

# port budgets now count from the mean arrival of the built trees
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# timing repair, setup at ss and hold at ff
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
source flow/report.tcl
write_db $::env(BUILD_DIR)/4_cts.odb
