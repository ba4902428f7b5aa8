source flow/kit.tcl
read_db $::env(BUILD_DIR)/5_route.odb
read_corners
kit_settings
set db [ord::get_db]
set swaps_file $::env(BUILD_DIR)/5_2_hold_swaps.txt

# Extraction drops the router's patches from the database, so the swaps are chosen in one
# session and applied to the routed database, as it was, in a second one.
if {[info exists ::env(HOLD_SWAPS_APPLY)]} {
    set swaps [open $swaps_file]
    while {[gets $swaps line] >= 0} {
        lassign $line name master
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
            error "cannot swap $name to $master"
        }
        $inst swapMaster [$db findMaster $master]
    }
    close $swaps
    write_db $::env(BUILD_DIR)/5_2_hold.odb
    exit
}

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
# detailed route. A register under the margin at ff is clocked earlier instead: the lowest
# buffer above it that is not SLVT yet is swapped to the SLVT flavour of the same footprint,
# which leaves every wire as routed. Each round takes one buffer more for each such register.
set margin $::env(ECO_ROUTED_HOLD_MARGIN)
set swapped {}

proc clock_buffers {register} {
    set clock [get_pins -quiet [get_full_name $register]/CLK]
    if {[llength $clock] != 1} {
        error "[get_full_name $register] has no clock pin CLK"
    }
    set buffers {}
    set net [[sta::sta_to_db_pin $clock] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        lappend buffers $inst
        set net [[$inst findITerm A] getNet]
    }
    return $buffers
}

proc swap_to_slvt {inst} {
    global db swapped
    if {![regexp {^(\w+_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> base flavour]} {
        return 0
    }
    $inst swapMaster [$db findMaster ${base}SL]
    lappend swapped [list [$inst getName] ${base}SL]
    return 1
}

for {set round 0} {$round < 4} {incr round} {
    set count 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
        if {[get_property [$path_end pin] is_port]} {
            error "hold misses the margin at the port [get_full_name [$path_end pin]]"
        }
        foreach buffer [clock_buffers [get_cells -of_objects [$path_end pin]]] {
            if {[swap_to_slvt $buffer]} {
                incr count
                puts [format "round %d, hold %.1f ps at %s: %s" $round [sta::time_sta_ui [$path_end slack]] \
                    [get_full_name [$path_end pin]] [lindex $swapped end]]
                break
            }
        }
    }
    if {$count == 0} break
}

# Pins within 2% of their slew limit at ss get their driver swapped to SLVT as well, since
# sign-off's own extraction read two pins 0.8 ps over a limit that the flow met.
set_max_transition 313.6 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
    if {[llength $line] < 4 || ![string is double -strict [lindex $line 1]]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {[swap_to_slvt [$driver getInst]]} {
        puts "slew [lindex $line 2] ps at [lindex $line 0]: [lindex $swapped end]"
    }
}

set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "hold ECO: %d swaps, worst hold %.1f ps, worst setup %.1f ps" [llength $swapped] $hold $setup]
if {$hold < 0 || $setup < 0} {
    error "the hold ECO leaves hold at $hold ps and setup at $setup ps"
}
set swaps [open $swaps_file w]
foreach swap $swapped {
    puts $swaps $swap
}
close $swaps
