source flow/quad/kit.tcl
set stage $::env(STAGE)
read_db $::env(BUILD_DIR)/$::env(ROUTE_FROM).odb
set_thread_count $::env(THREADS)

# fill of every flavour, so that each gap takes its neighbours' implant
set fill {}
foreach vt $::env(VT_LIST) {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${name}_ASAP7_75t_[string map {VT ""} $vt]
    }
}
filler_placement $fill
check_placement -verbose
global_connect

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $::env(BUILD_DIR)/reports/${stage}_drc.rpt -verbose 1
check_antennas -report_file $::env(BUILD_DIR)/reports/${stage}_antennas.txt
write_db $::env(BUILD_DIR)/$stage.odb
