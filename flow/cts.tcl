source flow/kit.tcl
read_db $::env(BUILD_DIR)/3_place.odb
read_corners
read_sdc $::env(FLOW_SDC)
kit_settings

# Left on the net, the srams went on a macro tree of their own, and the register skew at ss grew
# from 48 to 92 ps. Their clock pins leave the net here and join the register tree below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        [$inst findITerm clk] disconnect
    }
}

# clock trees
set vt [string map {VT ""} [lindex $::env(VT_LIST) 0]]

# The region tree splits the clk_smp registers and clock gates into the arm of the L above the
# notch's south edge, the bar east of the table columns, and the rest of the bar. Each region
# gets a root buffer at the centre of its sinks, and the tree builder then builds one tree for
# each region below its root. The regions are balanced once the trees stand.
set regions {}
set roots {}
if {$::env(CLOCK_TREE) eq "region"} {
    set notch_y 0
    set points [[$block getDieAreaPolygon] getPoints]
    for {set index 0} {$index < [$points size]} {incr index} {
        set y [[$points get $index] getY]
        if {$y > $notch_y && $y < [[$block getDieArea] yMax]} {
            set notch_y $y
        }
    }
    set table_edge 0
    foreach sram $srams {
        if {[[$sram getMaster] getName] eq "fakeram7_64x256"} {
            set table_edge [expr {max($table_edge, [[$sram getBBox] xMax])}]
        }
    }
    proc region_at {x y} {
        global notch_y table_edge
        return [expr {$y > $notch_y ? "arm" : ($x > $table_edge ? "east" : "west")}]
    }
    set sinks {arm {} east {} west {}}
    foreach load [[$block findNet clk_smp] getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] found x y
        dict lappend sinks [region_at $x $y] $load
    }
    dict for {region loads} $sinks {
        set pins {}
        set x 0.0
        set y 0.0
        foreach load $loads {
            lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            lassign [$load getAvgXY] found load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
        }
        set count [llength $pins]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$vt -load_pins $pins -buffer_name clkroot_$region \
            -net_name clknet_root_$region -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
        # insert_buffer adds a number to the names that it is given
        foreach inst [$block getInsts] {
            if {[string match clkroot_${region}* [$inst getName]]} {
                dict set roots $region $inst
            }
        }
        lappend regions $region
        puts "clk_smp region $region: $count sinks"
    }
    detailed_placement
}
set buffers [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12_ASAP7_75t_$vt]
# The tree builder sizes its own leaf clusters, which gave 72 ps of skew at ss against 105 ps with
# 24 sinks within 30 um. Dummy loads are left out, since asking for them stopped it with CTS-0118.
# Below a root buffer of its own the tree builder sees no clock net, so the region tree names
# every net that it must build: the regions, the gated banks and clk_fab. It skips a net whose
# driver is one of its own buffer cells, so the roots are BUFx12f.
set nets {}
if {$regions ne ""} {
    dict for {region root} $roots {
        lappend nets [[[$root findITerm Y] getNet] getName]
    }
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend nets [[[$inst findITerm GCLK] getNet] getName]
        }
    }
    lappend nets clk_fab
    set nets [list -clk_nets [join $nets " "]]
}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12_ASAP7_75t_$vt -sink_clustering_enable \
    -dont_use_dummy_load {*}$nets

# Wires over 60 um get a buffer. The level registers feed all four lane groups and spread over
# 90 um on one leaf, whose edge reached 75 ps at tt against the 60 ps that sign-off allows.
repair_clock_nets -max_wire_length 60

# Each clock gate drives its bank through a buffer at the bank's centre. Hung straight on the
# ICGx1, the gated registers were the earliest of the tree (284 ps at ss against a 349 ps mean).
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set loads {}
    set x 0.0
    set y 0.0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            lassign [$load getAvgXY] found load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
        }
    }
    set count [llength $loads]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_$vt -load_pins $loads -buffer_name clkbuf_gate_$gates \
        -net_name clknet_gate_$gates -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
    incr gates
}

# A register that the tree builder left alone, far from the others, hangs on a branch net
# at the end of a long wire with a slow edge. It gets a leaf buffer of its own beside it.
set lone 0
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    set branches 0
    foreach load [[$clock getNet] getITerms] {
        if {[$load isInputSignal] && [string match clkbuf_* [[$load getInst] getName]]} {
            incr branches
        }
    }
    if {$branches} {
        lassign [$clock getAvgXY] found x y
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_$vt -load_pins [get_pins [$inst getName]/CLK] \
            -buffer_name clkbuf_lone_$lone -net_name clknet_lone_$lone \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr lone
    }
}
puts "$lone registers on branch nets got a leaf buffer"

# Each sram gets a clock buffer of its own beside its clock pin, fed from the tree three levels
# above the leaf buffer nearest to that pin. The sram is then clocked 10 to 45 ps ahead of the
# registers around it, which saves hold buffers on its inputs, where it asks 50 ps of hold.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_clk_smp* [$inst getName]] || [string match clkbuf_leaf_*_clknet_root_* [$inst getName]]} {
        lappend leaves $inst
    }
}
foreach sram $srams {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found x y
    set nearest ""
    set distance 1e30
    foreach leaf $leaves {
        set box [$leaf getBBox]
        set here [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {$here < $distance} {
            set distance $here
            set nearest $leaf
        }
    }
    set driver $nearest
    foreach level {1 2 3} {
        set net [[$driver findITerm A] getNet]
        set driver [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            error "the clock tree above [$nearest getName] has no buffer at level $level"
        }
    }
    $pin connect $net
    set index [lsearch $srams $sram]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_$vt -load_pins [get_pins [$sram getName]/clk] \
        -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# In scan shift one tester clock drives both clock pins, and the crossings between the two
# domains, which have no hold relation in functional mode, then miss hold by the difference
# in insertion delay. A chain of buffers ahead of the clk_fab tree brings it to the clk_smp
# tree's mean arrival at ss.
proc mean_arrival {clock} {
    set total 0.0
    set count 0
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        set total [expr {$total + [dict get $corners ss]}]
        incr count
    }
    return [sta::time_sta_ui [expr {$total / $count}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each region's registers, wherever their clock gate sits, are brought to the latest region's
# mean arrival at ss by buffers ahead of the region's root.
proc region_means {} {
    set sums {arm 0.0 east 0.0 west 0.0}
    set counts {arm 0 east 0 west 0}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_smp] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set region [region_at $x $y]
        dict set sums $region [expr {[dict get $sums $region] + [dict get $corners ss]}]
        dict incr counts $region
    }
    set means {}
    dict for {region sum} $sums {
        dict set means $region [sta::time_sta_ui [expr {$sum / max([dict get $counts $region], 1)}]]
    }
    return $means
}
dict for {region inst} $roots {
    set box [$inst getBBox]
    set step 30.0
    set stage 0
    set means [region_means]
    set gap [expr {[tcl::mathfunc::max {*}[dict values $means]] - [dict get $means $region]}]
    while {$gap > $step && $stage < 10} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_$vt -load_pins [get_pins [$inst getName]/A] \
            -buffer_name clkdelay_${region}_$stage -net_name clknet_delay_${region}_$stage \
            -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        estimate_parasitics -placement
        set before $gap
        set means [region_means]
        set gap [expr {[tcl::mathfunc::max {*}[dict values $means]] - [dict get $means $region]}]
        set step [expr {$before - $gap}]
        incr stage
    }
    puts [format "clk_smp region %s delayed by %d buffers, %.1f ps short of the latest region at ss" $region $stage $gap]
}
if {$regions ne ""} {
    puts "clk_smp region means at ss: [region_means]"
}

set root [lindex [get_pins -of_objects [get_nets clk_fab] -filter "direction == input"] 0]
set box [[$block findInst [get_full_name [get_cells -of_objects $root]]] getBBox]
set x [$box xMin]
set y [$box yMin]
# The chain stops one buffer short rather than overshoot, since a clk_fab tree later than the
# mean costs hold in shift on the AHB inputs, which count from the mean over both trees.
set gap [expr {[mean_arrival clk_smp] - [mean_arrival clk_fab]}]
set step 30.0
set stage 0
while {$gap > $step && $stage < 20} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$vt -load_pins $root -buffer_name clkdelay_fab_$stage \
        -net_name clknet_delay_fab_$stage -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    estimate_parasitics -placement
    set before $gap
    set gap [expr {[mean_arrival clk_smp] - [mean_arrival clk_fab]}]
    set step [expr {$before - $gap}]
    incr stage
}
puts [format "clk_fab delayed by %d buffers, %.1f ps short of clk_smp at ss" $stage $gap]

estimate_parasitics -placement
detailed_placement
check_placement -verbose
global_connect
write_db $::env(BUILD_DIR)/4_1_cts.odb
