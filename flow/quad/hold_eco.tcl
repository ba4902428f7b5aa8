source flow/quad/kit.tcl
read_db $::env(BUILD_DIR)/5_2_clock.odb
set db [ord::get_db]
set block [ord::get_db_block]
set swaps_file $::env(BUILD_DIR)/5_3_hold_swaps.txt
set margin 5.0

# chosen in one session and applied to the routed database, as it was, in a second one
if {[info exists ::env(HOLD_SWAPS_APPLY)]} {
    set swaps [open $swaps_file]
    while {[gets $swaps line] >= 0} {
        lassign $line name master
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
            error "cannot swap $name to $master"
        }
        $inst swapMaster [$db findMaster $master]
    }
    close $swaps
    write_db $::env(BUILD_DIR)/5_3_hold.odb
    exit
}

# Sign-off times frame_sync's minimum input delay from the clk_smp register nearest the mean
# arrival at each corner alone, and at ff that register is clocked well before the frame-sync
# flop, which the tree trims to the blocks' registers. So ff is loaded alone here, and the cells
# on the input's own path are swapped to RVT, and then the buffers that clock the flop alone to
# SLVT, until its hold has the margin.
read_quad_corners ff
kit_settings
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/5_3_hold.spef
read_spef $::env(BUILD_DIR)/5_3_hold.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

proc input_hold {} {
    set path [find_timing_paths -from [get_ports frame_sync] -to [get_pins frame_sync_q_reg/D] -path_delay min]
    return [get_property $path slack]
}

# the cells between the port and the flop that drive nothing else
set path [find_timing_paths -from [get_ports frame_sync] -to [get_pins frame_sync_q_reg/D] -path_delay min]
set chain {}
foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] == 1} {
        lappend chain $inst
    }
}
puts [format "frame_sync hold at ff: %.1f ps, %d cells on its own path" [input_hold] [llength $chain]]

set swaps {}
foreach inst $chain {
    if {[input_hold] >= $margin} break
    set name [[$inst getMaster] getName]
    set new [regsub {_ASAP7_75t_(L|SL)$} $name "_ASAP7_75t_R"]
    if {$new eq $name || [$db findMaster $new] eq "NULL"} continue
    $inst swapMaster [$db findMaster $new]
    lappend swaps [list [$inst getName] $new]
    puts [format "%s to %s: %.1f ps" [$inst getName] $new [input_hold]]
}
# then the buffers that clock the flop alone, to SLVT
set clock_net [[[$block findInst frame_sync_q_reg] findITerm CLK] getNet]
while {[input_hold] < $margin && [llength [$clock_net getITerms]] == 2} {
    set driver ""
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set name [[$driver getMaster] getName]
    set new [regsub {_ASAP7_75t_(L|R)$} $name "_ASAP7_75t_SL"]
    if {$new eq $name || [$db findMaster $new] eq "NULL"} break
    $driver swapMaster [$db findMaster $new]
    lappend swaps [list [$driver getName] $new]
    puts [format "%s to %s: %.1f ps" [$driver getName] $new [input_hold]]
    set input [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set clock_net [$input getNet]
}
if {[input_hold] < $margin} {
    error [format "frame_sync hold at ff stays at %.1f ps" [input_hold]]
}

set file [open $swaps_file w]
foreach swap $swaps { puts $file $swap }
close $file
puts "[llength $swaps] cells swapped"
