source flow/quad/kit.tcl
read_db $::env(BUILD_DIR)/5_4_budget.odb
read_quad_corners {ss tt ff}
kit_settings

# database, DEF and netlist before extraction, which drops the router's patches
global_connect
write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match *SPACER* [$master getType]] || [string match *WELLTAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(BUILD_DIR)/6_final.v

# extraction, one rule set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_final.spef
foreach corner {ss tt ff} {
    read_spef -corner $corner $::env(BUILD_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/report.tcl
set report_corners {ss tt ff}
source flow/quad/clock_report.tcl
