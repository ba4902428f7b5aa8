source flow/kit.tcl
source flow/gate_liberty.tcl
set corner $::env(PATH_CORNER)
set mode $::env(PATH_MODE)
set stage [expr {[info exists ::env(PATH_STAGE)] ? $::env(PATH_STAGE) : "6_final"}]
read_db $::env(BUILD_DIR)/$stage.odb
read_corners [list $corner]
kit_settings
read_spef $::env(BUILD_DIR)/$stage.spef
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN).$mode.sdc

set check [expr {$corner eq "ss" ? "max" : "min"}]
puts "worst $check paths of $stage in $mode at $corner, slack in ps"
report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -format end
