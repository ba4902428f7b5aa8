source flow/quad/kit.tcl
read_db $::env(BUILD_DIR)/2_floorplan.odb
read_quad_corners
read_sdc $::env(FLOW_SDC)
kit_settings

# synthesis buffers go, repair puts back what the placement needs
remove_buffers

# The top's few hundred cells in a die of four blocks made the Nesterov placer diverge (GPL-0305),
# so the cells keep their initial placement by connectivity and are legalized where they stand.
global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY)

# a buffer at every port, beside its pin, but on the analog outputs, which go straight from the
# stand-ins to their ports
set_dont_touch [get_nets {dac_out[*]}]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach index {0 1 2 3} {
    set drivers [get_pins -of_objects [get_nets "dac_out\[$index\]"] -filter "direction == output"]
    if {[llength $drivers] != 1 || [get_full_name [lindex $drivers 0]] ne "u_dac$index/dac_out"} {
        error "dac_out\[$index\] is not driven by u_dac$index alone"
    }
}

# electrical repair, tie cells, legal placement
# Every long net of the top gets repeaters. The test bus crosses 240 um from its ports to the
# first channel's pins, and one port buffer took 141 ps for it at ss, where the top's share of
# the block's budget is 100 ps.
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
set first_tag [string map {VT ""} [lindex $::env(VT_LIST) 0]]
foreach {cell port} {TIELOx1 L TIEHIx1 H} {
    set lib_cell [lindex [get_lib_cells */${cell}_ASAP7_75t_$first_tag] 0]
    repair_tie_fanout -separation 1 [get_name [get_property $lib_cell library]]/[get_name $lib_cell]/$port
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
source flow/report.tcl
write_db $::env(BUILD_DIR)/3_place.odb
write_def $::env(BUILD_DIR)/3_place.def
