# arrival at each block's clock pins and, with the block's own insertion delay, at its registers;
# arrival at each stand-in's clock pin and at the top's own registers
set stage $::env(STAGE)
file mkdir $::env(BUILD_DIR)/reports
set report [open $::env(BUILD_DIR)/reports/${stage}_clock_arrivals.txt w]

# insertion delay of the blocks' trees to their rising edges, midway between the timing model's early and late
set insertion {}
foreach name $report_corners {
    set text [read [open $::env(BLOCK_VIEWS)/seg_channel_$name.lib]]
    foreach clock {clk_smp clk_fab} {
        set values {}
        set start [string first "pin(\"$clock\")" $text]
        foreach type {min_clock_tree_path max_clock_tree_path} {
            set pattern {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\)}
            if {![regexp -start $start [string map [list TYPE $type] $pattern] $text -> rise fall]} {
                error "no $type for $clock in the $name model"
            }
            lappend values $rise
        }
        dict set insertion $name $clock [expr {([tcl::mathop::+ {*}$values]) / 2.0}]
    }
}

proc arrival {pin_name corner_name} {
    # arrivals are searched only when timing is updated
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    set times {}
    dict for {clock corners} $found {
        if {[dict exists $corners $corner_name]} {
            lappend times $clock [sta::time_sta_ui [dict get $corners $corner_name]]
        }
    }
    return $times
}

foreach name $report_corners {
    puts $report "corner $name"
    foreach index {0 1 2 3} {
        foreach clock {clk_smp clk_fab} {
            foreach {clock_name time} [arrival u_ch$index/$clock $name] {
                puts $report [format "  u_ch%d/%s %s: pin %.1f ps, registers %.1f ps" $index $clock $clock_name $time \
                    [expr {$time + [dict get $insertion $name $clock]}]]
            }
        }
        foreach {clock_name time} [arrival u_dac$index/clk_smp $name] {
            puts $report [format "  u_dac%d/clk_smp %s: pin %.1f ps" $index $clock_name $time]
        }
    }
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    dict for {clock pins} $latencies {
        set values {}
        dict for {pin by_corner} $pins {
            if {[dict exists $by_corner $name]} { lappend values [sta::time_sta_ui [dict get $by_corner $name]] }
        }
        if {![llength $values]} continue
        puts $report [format "  top registers on %s: %d, mean %.1f ps, %.1f to %.1f" $clock [llength $values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}
close $report
puts [read [open $::env(BUILD_DIR)/reports/${stage}_clock_arrivals.txt]]
