source flow/kit.tcl
read_db $::env(BUILD_DIR)/4_cts.odb
read_corners
kit_settings

# global route
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
set congestion $::env(BUILD_DIR)/reports/5_1_congestion.rpt
pin_access
global_route -congestion_iterations 30 -congestion_report_file $congestion -verbose

# The constraints are read once the wires are estimated, because the register that port
# budgets count from is chosen by its arrival. Chosen without wires, it sat a few ps off the
# one sign-off chooses, and one scan input ended 1 ps short of hold at ff after routing.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# repair with global route parasitics
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
# Timing repair swaps flavours and sizes without the margins, and left one SLVT gate 0.4% over
# its capacitance limit after routing, so the electrical repair runs once more.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# Hold is repaired again on the legalized cells and their new routes. Legalizing moves the
# first pass's buffers by up to 19 um, and in run 09 hold at ff was 2.3 ps after a repair to 10.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose
global_connect

# reports
estimate_parasitics -global_routing
source flow/report.tcl
write_db $::env(BUILD_DIR)/5_1_grt.odb

# Detailed routing takes half an hour or more, so it starts only from a setup slack that it can
# be expected to recover. The global router itself stops on overflow.
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < $::env(ROUTE_SETUP_LIMIT)} {
    error "setup slack of $worst ps at global route is below $::env(ROUTE_SETUP_LIMIT) ps"
}
