source flow/quad/kit.tcl
read_db $::env(BUILD_DIR)/3_place.odb
read_quad_corners
read_sdc $::env(FLOW_SDC)
kit_settings

# clock trees; the blocks' clock pins count with the insertion delay of their timing models
set vt [string map {VT ""} [lindex $::env(VT_LIST) 0]]
set buffers [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12_ASAP7_75t_$vt]
# no wide-wire rule, since a doubled wire cannot reach the blocks' 24 nm clock pins
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12_ASAP7_75t_$vt -sink_clustering_enable -dont_use_dummy_load \
    -apply_ndr none
repair_clock_nets -max_wire_length 60
detailed_placement

# The tree builder balances the stand-ins' clock pins, which have no insertion of their own,
# against the blocks' pins, not their registers, and clk_fab reaches the blocks before clk_smp.
# Delay buffers are strung at the late pins, one at a time at ss, until each stand-in's clock pin
# meets the mean arrival at the blocks' clk_smp registers, and the blocks' clk_fab pins meet their
# clk_smp pins, so that one tester clock in shift reaches both pins together. Arrivals come from
# global-route parasitics: trimmed on placement estimates, the stand-ins' pins came out 15 to
# 38 ps early after extraction, since the ring's long clock wires are slower in the estimate.
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
global_route -congestion_iterations 30
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set report_corners {ss ff}
source flow/quad/clock_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delays 0
proc ss_arrival {pin_name} {
    return [lindex [arrival $pin_name ss] 1]
}
proc pins_mean {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [ss_arrival $pin]}] }
    return [expr {$sum / [llength $pins]}]
}
proc delay_until {pins target {measured {}}} {
    global vt block dbu delays
    if {$measured eq ""} { set measured $pins }
    # half the delay of one buffer, so that the last one lands nearest the target
    while {[pins_mean $measured] < $target - 6.0} {
        # one buffer ahead of all the pins together, beside the first of them
        lassign [split [lindex $pins 0] /] inst_name pin
        lassign [[[$block findInst $inst_name] findITerm $pin] getAvgXY] found x y
        global_route -start_incremental
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_$vt -load_pins [get_pins $pins] -buffer_name clkdelay_$delays \
            -net_name clknet_delay_$delays -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr delays
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
    puts [format "%s at ss: %.1f ps, target %.1f ps" $measured [pins_mean $measured] $target]
}
set smp_pins {}
set fab_pins {}
foreach index {0 1 2 3} {
    lappend smp_pins u_ch$index/clk_smp
    lappend fab_pins u_ch$index/clk_fab
}
set registers [expr {[pins_mean $smp_pins] + [dict get $insertion ss clk_smp]}]
foreach index {0 1 2 3} {
    delay_until u_dac$index/clk_smp $registers
}
# The frame-sync flop is the top's one port register on clk_smp. The tree builder hung it on an
# early branch, 66 ps ahead of the lockup latches' mean after extraction, so it is trimmed to the
# blocks' registers as well.
delay_until frame_sync_q_reg/CLK $registers

# the clk_fab root gets its delay ahead of the tree's root buffer, so every branch moves alike
set root_loads {}
foreach iterm [[[$block findBTerm clk_fab] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend root_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
}
puts "clk_fab root: $root_loads"
delay_until $root_loads [pins_mean $smp_pins] $fab_pins
detailed_placement

# timing repair against the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
source flow/report.tcl
set report_corners {ss ff}
source flow/quad/clock_report.tcl
write_db $::env(BUILD_DIR)/4_cts.odb
