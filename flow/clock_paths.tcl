source flow/kit.tcl
set stage $::env(PATH_STAGE)
read_db $::env(BUILD_DIR)/$stage.odb
read_corners ss
kit_settings
if {[file exists $::env(BUILD_DIR)/$stage.spef]} {
    read_spef $::env(BUILD_DIR)/$stage.spef
} elseif {[string match 5_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# clock arrival at every register and macro clock pin
set arrival {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
        dict set arrival [get_full_name $pin] [sta::time_sta_ui [dict get $corners ss]]
    }
}
proc clock_arrival_of {pin} {
    global arrival
    if {[get_property $pin is_port]} {
        return "-"
    }
    set cell [get_cells -of_objects $pin]
    foreach name {CLK clk} {
        set clock_pin "[get_full_name $cell]/$name"
        if {[dict exists $arrival $clock_pin]} {
            return [format %.1f [dict get $arrival $clock_pin]]
        }
    }
    return "-"
}

# worst setup paths at ss with the clock arrival at both ends
set count $::env(PATH_COUNT)
set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
puts [format "%8s %8s %8s %8s  %s" slack launch capture skew path]
foreach path_end [lrange $ends 0 [expr {$count - 1}]] {
    set start [get_property [lindex [get_property $path_end points] 0] pin]
    set launch [clock_arrival_of $start]
    set capture [format %.1f [sta::time_sta_ui [$path_end target_clk_delay]]]
    set skew [expr {$launch eq "-" ? "-" : [format %.1f [expr {$capture - $launch}]]}]
    puts [format "%8.1f %8s %8s %8s  %s -> %s" [sta::time_sta_ui [$path_end slack]] $launch $capture $skew \
        [get_full_name $start] [get_full_name [$path_end pin]]]
}

# clk_smp arrival by part of the L, and for the registers behind a clock gate
set block [ord::get_db_block]
set notch_y 0
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    set y [[$points get $index] getY]
    if {$y > $notch_y && $y < [[$block getDieArea] yMax]} {
        set notch_y $y
    }
}
set table_edge 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set table_edge [expr {max($table_edge, [[$inst getBBox] xMax])}]
    }
}
set groups {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_smp] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set part [expr {$y > $notch_y ? "arm" : ($x > $table_edge ? "east" : "west")}]
    set time [sta::time_sta_ui [dict get $corners ss]]
    dict lappend groups $part $time
    if {[string match *gclk* [[$iterm getNet] getName]] || [string match clknet_gate_* [[$iterm getNet] getName]]} {
        dict lappend groups gated $time
    }
}
puts [format "\n%-6s %8s %8s %8s %8s %8s" part sinks mean earliest latest spread]
dict for {part times} $groups {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%-6s %8d %8.1f %8.1f %8.1f %8.1f" $part [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high [expr {$high - $low}]]
}
