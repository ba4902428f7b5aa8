source flow/kit.tcl
set stage $::env(PATH_STAGE)
read_db $::env(BUILD_DIR)/$stage.odb
read_corners ss
kit_settings
if {[file exists $::env(BUILD_DIR)/$stage.spef]} {
    read_spef $::env(BUILD_DIR)/$stage.spef
} else {
    estimate_parasitics -global_routing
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
