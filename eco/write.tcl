source flow/kit.tcl
read_db $::env(BUILD_DIR)/6_final.odb
read_corners
kit_settings

# swaps of the recovery, each to a master of the same footprint, so no cell or wire moves
set db [ord::get_db]
set block [ord::get_db_block]
set in [open $::env(BUILD_DIR)/7_recovered_swaps.tsv]
set count 0
while {[gets $in line] >= 0} {
    lassign [split $line \t] name from to
    set inst [$block findInst $name]
    set old [$db findMaster $from]
    set new [$db findMaster $to]
    if {$inst eq "NULL" || $old eq "NULL" || $new eq "NULL" || [[$inst getMaster] getName] ne $from} {
        error "swap $name from $from to $to does not match the database"
    }
    if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
        error "$to has another footprint than $from"
    }
    $inst swapMaster $new
    incr count
}
close $in
puts "swapped $count cells"

# database, DEF and netlist before extraction, which drops the router's patches
global_connect
write_db $::env(BUILD_DIR)/7_recovered.odb
write_def $::env(BUILD_DIR)/7_recovered.def
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[string match *SPACER* [$master getType]] || [string match *WELLTAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(BUILD_DIR)/7_recovered.v

# extraction, one rule set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/7_recovered.spef
foreach corner {ss ff} {
    read_spef -corner $corner $::env(BUILD_DIR)/7_recovered.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/report.tcl
