source flow/kit.tcl
read_db $::env(BUILD_DIR)/5_route.odb
read_corners
kit_settings

# extracted parasitics of the routed database, one rule set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/5_2_hold_before.spef
foreach corner {ss ff} {
    read_spef -corner $corner $::env(BUILD_DIR)/5_2_hold_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Only the hold buffers and their nets may move, so every placed cell is locked first.
set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_ROUTED_HOLD_MARGIN) -setup_margin 0.0
detailed_placement

# every net of a new buffer is routed again
set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setPlacementStatus [dict get $before [$inst getName]]
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "hold ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] new cells, [dict size $touched] nets routed again"
global_route -end_incremental
check_placement -verbose

set fill {}
foreach vt $::env(VT_LIST) {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${name}_ASAP7_75t_[string map {VT ""} $vt]
    }
}
filler_placement $fill
global_connect
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $::env(BUILD_DIR)/reports/5_2_hold_drc.rpt -verbose 1
check_antennas -report_file $::env(BUILD_DIR)/reports/5_2_hold_antennas.txt
write_db $::env(BUILD_DIR)/5_2_hold.odb
