source flow/kit.tcl
read_db $::env(BUILD_DIR)/3_1_global_place.odb
read_corners
read_sdc $::env(FLOW_SDC)
kit_settings

# Every port gets a buffer of its own beside its pin, so that the chip drives and loads one known
# cell. The scan_out ports end up behind two buffers, the stitch's and this one.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# electrical repair and tie cells
estimate_parasitics -placement
repair_design
set first_tag [string map {VT ""} [lindex $::env(VT_LIST) 0]]
foreach {cell port} {TIELOx1 L TIEHIx1 H} {
    set lib_cell [lindex [get_lib_cells */${cell}_ASAP7_75t_$first_tag] 0]
    repair_tie_fanout -separation 1 [get_name [get_property $lib_cell library]]/[get_name $lib_cell]/$port
}
detailed_placement

# timing repair with both corners loaded
# Hold is repaired before the clock tree for the 50 ps that the srams ask at
# every input, so that those buffers find room in the channel. The clock tree
# stage adds a margin once skew is known.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# reports and views
estimate_parasitics -placement
source flow/report.tcl
write_db $::env(BUILD_DIR)/3_place.odb
write_def $::env(BUILD_DIR)/3_place.def
