source flow/kit.tcl
read_db $::env(BUILD_DIR)/5_route.odb
read_corners
kit_settings

# extracted parasitics of the routed database, one rule set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/5_2_hold.spef
foreach corner {ss ff} {
    read_spef -corner $corner $::env(BUILD_DIR)/5_2_hold.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# A hold buffer would need the whole block routed again, which took as long as the first
# detailed route. Each register that misses the margin at ff instead gets its leaf clock
# buffer swapped to the SLVT flavour of the same footprint, which clocks it earlier and
# leaves every wire as routed.
set margin $::env(ECO_ROUTED_HOLD_MARGIN)
set db [ord::get_db]
set swapped {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    if {[get_property [$path_end pin] is_port]} {
        error "hold misses the margin at the port [get_full_name [$path_end pin]]"
    }
    set register [get_cells -of_objects [$path_end pin]]
    set clock [get_pins -quiet [get_full_name $register]/CLK]
    if {[llength $clock] != 1} {
        error "[get_full_name $register] has no clock pin CLK"
    }
    set leaf [[[sta::sta_to_db_pin $clock] getNet] getFirstOutput]
    set buffer [$leaf getInst]
    set name [[$buffer getMaster] getName]
    if {![regexp {^(BUF\w+_ASAP7_75t_)(L|R|SL)$} $name -> base flavour]} {
        error "the clock of [get_full_name $register] comes from $name, not a clock buffer"
    }
    if {$flavour ne "SL"} {
        $buffer swapMaster [$db findMaster ${base}SL]
        lappend swapped [$buffer getName]
        puts [format "hold %.1f ps at %s: %s to %sSL" [sta::time_sta_ui [$path_end slack]] \
            [get_full_name [$path_end pin]] [$buffer getName] $base]
    }
}
puts "hold ECO: [llength $swapped] leaf clock buffers swapped"

# the result, with both modes in the flow's constraints
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "hold ECO: worst hold %.1f ps, worst setup %.1f ps" $hold $setup]
if {$hold < 0 || $setup < 0} {
    error "the hold ECO leaves hold at $hold ps and setup at $setup ps"
}
write_db $::env(BUILD_DIR)/5_2_hold.odb
