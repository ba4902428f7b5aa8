source flow/kit.tcl
set stage $::env(STAGE)
set corners {ss tt ff}
read_db $::env(BUILD_DIR)/$stage.odb
read_corners $corners
kit_settings
if {[file exists $::env(BUILD_DIR)/$stage.spef]} {
    foreach corner $corners {
        read_spef -corner $corner $::env(BUILD_DIR)/$stage.spef
    }
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

file mkdir $::env(BUILD_DIR)/reports
set report [open $::env(BUILD_DIR)/reports/${stage}_clocks.txt w]

proc note {file text} {
    puts $text
    puts $file $text
}

# registers at the ports, as the functional mode times them
set port_registers {}
foreach port [all_inputs] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        if {![$end is_path_delay] && [$end is_check]} {
            dict set port_registers [get_full_name [[$end target_clk_path] pin]] [get_name $port]
        }
    }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {![$pin is_top_level_port]} {
        dict set port_registers [get_full_name $pin] output
    }
}

# insertion delay and skew of each tree, and the spread at the ports
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $latencies {
    set period [get_property [get_clocks $clock] period]
    set bar [expr {max(0.05 * $period, 30.0)}]
    foreach corner $corners {
        set times {}
        dict for {pin by_corner} $pins {
            dict set times [get_full_name $pin] [sta::time_sta_ui [dict get $by_corner $corner]]
        }
        set values [dict values $times]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        note $report [format "%s at %s: %d registers, insertion %.1f ps mean, %.1f to %.1f, skew %.1f ps" \
            $clock $corner [llength $values] $mean $low $high [expr {$high - $low}]]
        set farthest 0.0
        set worst ""
        set count 0
        set over 0
        dict for {pin time} $times {
            if {![dict exists $port_registers $pin]} continue
            incr count
            set offset [expr {abs($time - $mean)}]
            if {$offset > $bar} {
                incr over
            }
            if {$offset >= $farthest} {
                set farthest $offset
                set worst $pin
            }
        }
        if {$count} {
            note $report [format "%s at %s: %d port registers, farthest %.1f ps from the mean (%s), %d over %.0f ps%s" \
                $clock $corner $count $farthest $worst $over $bar [expr {$over ? " OVER" : ""}]]
        }
    }
}

# clock pin slew at the typical corner, held to 60 ps
set scene [sta::find_scene tt]
set slowest 0.0
set slowest_pin ""
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set vertex [lindex [$pin vertices] 0]
    set slew [tcl::mathfunc::max [$vertex slew_scenes_string rise $scene max 0 3] [$vertex slew_scenes_string fall $scene max 0 3]]
    if {$slew > $slowest} {
        set slowest $slew
        set slowest_pin [get_full_name $pin]
    }
}
note $report [format "clock pin slew at tt: worst %.1f ps (%s), limit 60 ps%s" $slowest $slowest_pin [expr {$slowest > 60 ? " OVER" : ""}]]
close $report
