read_db $::env(BUILD_DIR)/5_1_grt.odb
set_thread_count $::env(THREADS)

# Filler and decap cells go in before detailed routing, so that the router
# works around their metal instead of leaving spacing faults next to it.
# Each gap takes fill of its neighbours' implant, so every flavour is listed.
set fill {}
foreach vt $::env(VT_LIST) {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${name}_ASAP7_75t_[string map {VT ""} $vt]
    }
}
filler_placement $fill
check_placement -verbose
global_connect

# signals on M2 to M7, over the cells' M1 pins
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $::env(BUILD_DIR)/reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $::env(BUILD_DIR)/reports/5_route_antennas.txt
write_db $::env(BUILD_DIR)/5_route.odb
