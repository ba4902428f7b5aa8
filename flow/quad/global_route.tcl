source flow/quad/kit.tcl
read_db $::env(BUILD_DIR)/4_cts.odb
read_quad_corners
kit_settings

# global route
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
set congestion $::env(BUILD_DIR)/reports/5_1_congestion.rpt
pin_access
global_route -congestion_iterations 30 -congestion_report_file $congestion -verbose

# repair with global route parasitics
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose
global_connect

estimate_parasitics -global_routing
source flow/report.tcl
set report_corners {ss ff}
source flow/quad/clock_report.tcl
write_db $::env(BUILD_DIR)/5_1_grt.odb
