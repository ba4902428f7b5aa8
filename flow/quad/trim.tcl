source flow/quad/kit.tcl
set db [ord::get_db]
set changes_file $::env(BUILD_DIR)/5_1_trim_changes.txt

# The changes are chosen on the extracted probe route and applied to the global-route database,
# which the detailed router then routes whole.
if {[info exists ::env(TRIM_APPLY)]} {
    read_db $::env(BUILD_DIR)/5_1_grt.odb
    read_quad_corners
    kit_settings
    set block [ord::get_db_block]
    set changes [open $changes_file]
    while {[gets $changes line] >= 0} {
        switch [lindex $line 0] {
            swap {
                lassign $line kind name master
                set inst [$block findInst $name]
                if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} { error "cannot swap $name to $master" }
                $inst swapMaster [$db findMaster $master]
            }
            insert {
                lassign $line kind pin name net master x y
                insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -buffer_name $name \
                    -net_name $net -location [list $x $y]
            }
            default { error "$changes_file: cannot read '$line'" }
        }
    }
    close $changes
    detailed_placement
    check_placement -verbose
    set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
    pin_access
    global_route -congestion_iterations 30 -congestion_report_file $::env(BUILD_DIR)/reports/5_1_trim_congestion.rpt
    global_connect
    estimate_parasitics -global_routing
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set report_corners {ss ff}
    source flow/quad/clock_report.tcl
    write_db $::env(BUILD_DIR)/5_1_trim.odb
    exit
}

# The frame-sync input's hold at ff varies by a few ps from one route to the next, more than the
# routed hold ECO can make up in swaps, so RVT delay cells go ahead of the flop until the probe
# route leaves twice the ECO's 5 ps margin. As in that ECO, ff is loaded alone, since sign-off
# takes the input's reference register at each corner alone.
if {[info exists ::env(TRIM_HOLD)]} {
    read_db $::env(BUILD_DIR)/5_1_probe.odb
    read_quad_corners ff
    kit_settings
    set block [ord::get_db_block]
    read_spef $::env(BUILD_DIR)/5_1_probe.spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    proc input_hold {} {
        set path [find_timing_paths -from [get_ports frame_sync] -to [get_pins frame_sync_q_reg/D] -path_delay min]
        return [get_property $path slack]
    }
    puts [format "frame_sync hold at ff on the probe route: %.1f ps" [input_hold]]
    set changes [open $changes_file a]
    set count 0
    while {[input_hold] < 10.0} {
        if {$count >= 4} { error [format "frame_sync hold at ff stays at %.1f ps after %d cells" [input_hold] $count] }
        lassign [[[$block findInst frame_sync_q_reg] findITerm D] getAvgXY] found x y
        set at [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins frame_sync_q_reg/D] -buffer_name holdtrim_$count \
            -net_name net_holdtrim_$count -location $at
        puts $changes [list insert frame_sync_q_reg/D holdtrim_$count net_holdtrim_$count BUFx2_ASAP7_75t_R {*}$at]
        incr count
        puts [format "holdtrim_%d: %.1f ps" [expr {$count - 1}] [input_hold]]
    }
    close $changes
    exit
}

read_db $::env(BUILD_DIR)/5_1_probe.odb
read_quad_corners {ss ff}
kit_settings
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/5_1_probe.spef
read_spef $::env(BUILD_DIR)/5_1_probe.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set report_corners {ss ff}
source flow/quad/clock_report.tcl
set changes {}

source flow/quad/budget.tcl

# the stand-in's clock pin against its block's registers, which lie the model's insertion delay
# behind the block's clock pin
proc stand_in_error {index corner} {
    global insertion
    set registers [expr {[lindex [arrival u_ch$index/clk_smp $corner] 1] + [dict get $insertion $corner clk_smp]}]
    return [expr {[lindex [arrival u_dac$index/clk_smp $corner] 1] - $registers}]
}
proc stand_in_report {index} {
    return [format "u_dac%d/clk_smp against u_ch%d's registers: %+.1f ps at ss, %+.1f ps at ff" $index $index \
        [stand_in_error $index ss] [stand_in_error $index ff]]
}

# The sample bus holds each stand-in's clock to its block's registers at every corner. An RVT
# delay cell's extra delay over LVT is three times smaller at ff than at ss, so each stand-in's
# delay cells become SLVT, whose delay falls from ss to ff about as the blocks' trees do, and SLVT
# cells are added at its pin until the mean of its ss and ff errors lies within half a cell of zero.
set block_pins {}
foreach index {0 1 2 3} {
    set pin u_dac$index/clk_smp
    puts "before: [stand_in_report $index]"
    set iterm [[$block findInst u_dac$index] findITerm clk_smp]
    foreach iterm [[$iterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    while {[string match BUFx2_* [[$driver getMaster] getName]] && [llength [[[$driver findITerm Y] getNet] getITerms]] == 2} {
        swap_to $driver SL
        set driver [[[$driver findITerm A] getNet] getITerms]
        set driver [lindex [lmap iterm $driver {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    }
    set step 0.0
    set count 0
    while 1 {
        set mean [expr {([stand_in_error $index ss] + [stand_in_error $index ff]) / 2.0}]
        if {$mean > -$step / 2.0} break
        if {$count >= 16} { error "u_dac$index/clk_smp stays [format %.1f $mean] ps early after $count cells" }
        lassign [[[$block findInst u_dac$index] findITerm clk_smp] getAvgXY] found x y
        set at [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
        set name clktrim_${index}_$count
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $pin] -buffer_name $name \
            -net_name clknet_trim_${index}_$count -location $at
        lappend changes [list insert $pin $name clknet_trim_${index}_$count BUFx2_ASAP7_75t_SL {*}$at]
        set step [expr {([stand_in_error $index ss] + [stand_in_error $index ff]) / 2.0 - $mean}]
        incr count
    }
    puts "after $count cells: [stand_in_report $index]"
}

# Each block's host outputs hold the top to 1,800 ps from the block's mean register arrival, and
# the south blocks' outputs cross the channel to the north ports. In flat timing the blocks'
# registers sit 11 to 13 ps after the model's insertion at ss, so every cell on a host output's
# worst path becomes SLVT while the output needs more than 1,775 ps in the model, here on the
# probe route and again in the routed budget ECO.
set host_pins [lsort [lmap pin [get_pins {u_ch*/ahb_hrdata[*] u_ch*/ahb_hreadyout u_ch*/ahb_hresp}] {get_full_name $pin}]]
puts "host outputs at ss before: [worst_late $host_pins clk_fab 4000.0 ss]"
swap_over $host_pins clk_fab 4000.0 1775.0 ss
puts "host outputs at ss after: [worst_late $host_pins clk_fab 4000.0 ss]"

set file [open $changes_file w]
foreach change $changes { puts $file $change }
close $file
puts "[llength $changes] changes"
