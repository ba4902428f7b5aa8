source flow/kit.tcl
source flow/gate_liberty.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set source $::env(BUILD_DIR)/$::env(VIEW_SOURCE)
set folder $::env(BUILD_DIR)/views/timing/$mode/$corner
file mkdir $folder

# One corner a session, as in sign-off, so that every port budget counts from
# the register that this corner alone puts nearest the mean clock arrival.
read_db $source.odb
read_corners [list $corner]
kit_settings
read_spef $source.spef
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN).$mode.sdc
write_sdc -no_timestamp $folder/constraints.sdc

# worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $folder/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $folder/hold.rpt
report_clock_latency -digits 1 > $folder/clocks.rpt
report_clock_skew -digits 1 >> $folder/clocks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt

# The SRAMs have a typical view only, so a path through one of their pins gives an estimate.
proc through_sram {path} {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port] && [string match fakeram* [[[$pin instance] cell] name]]} {
            return yes
        }
    }
    return no
}

proc worst {paths} {
    set found {}
    foreach path $paths {
        if {![llength $found] || [get_property $path slack] < [get_property [lindex $found 0] slack]} {
            set found [list $path]
        }
    }
    return $found
}

# worst slack at each port group
set groups {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict lappend groups [regsub {\[\d+\]$} [get_name $port] ""] $port
}
set table [open $folder/ports.tsv w]
puts $table [join {group direction ports setup_ps setup_sram hold_ps hold_sram} \t]
dict for {group ports} $groups {
    set direction [get_property [lindex $ports 0] direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list $group $direction [llength $ports]]
    foreach check {max min} {
        set path [worst [find_timing_paths $side $ports -path_delay $check -group_path_count 1 -endpoint_path_count 1]]
        if {[llength $path]} {
            lappend row [format %.1f [get_property $path slack]] [through_sram $path]
        } else {
            lappend row none none
        }
    }
    puts $table [join $row \t]
}
close $table

# mean clock arrival at the registers, which every port budget counts from
set table [open $folder/clocks.tsv w]
puts $table [join {clock mean_arrival_ps} \t]
foreach clock [all_clocks] {
    puts $table [join [list [get_name $clock] [format %.1f [mean_clock_arrival [get_name $clock]]]] \t]
}
close $table

# summary, written last since the make stage waits for it
set summary [open $folder/summary.rpt w]
puts $summary "$::env(DESIGN) from $::env(VIEW_SOURCE), mode $mode, corner $corner, slack in ps"
foreach {check name} {max setup min hold} {
    # A later search frees the paths of this one, so each is read out at once.
    set path [worst [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1]]
    if {![llength $path]} {
        error "no $name path is timed in $mode at $corner"
    }
    set line [format "%-5s worst %7.1f  through an SRAM %-3s  %s -> %s" $name [get_property $path slack] [through_sram $path] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set total 0.0
    set count 0
    foreach end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $end slack]}]
        incr count
    }
    puts $summary [format "%s  total %.1f  failing endpoints %d" $line $total $count]
}
puts $summary "max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"
close $summary
