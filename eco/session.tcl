source flow/kit.tcl
read_db $::env(BUILD_DIR)/6_final.odb
read_corners {ss tt ff}
kit_settings

# the constraints come after the parasitics, so that port budgets count from the extracted tree
foreach corner {ss tt ff} {
    read_spef -corner $corner $::env(BUILD_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

proc db_name {inst} {
    return [[sta::sta_to_db_inst $inst] getName]
}

proc worst_arrival {pins} {
    set worst -1e30
    foreach pin $pins {
        foreach edge {rise fall} {
            set time [get_property $pin arrival_max_$edge]
            if {[string is double -strict $time] && abs($time) < 1e20} {
                set worst [expr {max($worst, $time)}]
            }
        }
    }
    return $worst
}

# swappable cells: worst setup slack through the cell and its own delay, both at the slow corner
proc survey {file} {
    # the registers beside each port budget's reference register stay, so that the reference does not move
    set fixed {}
    foreach key [array names ::clock_arrival::chosen] {
        foreach name [neighbours [list $::clock_arrival::chosen($key)]] {
            dict set fixed $name 1
        }
    }

    set out [open $file w]
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {![regexp {_ASAP7_75t_(SL|L)$} $master]} continue
        set outputs {}
        set inputs {}
        set clocks {}
        foreach pin [get_pins -of_objects $inst] {
            set direction [get_property $pin direction]
            if {$direction eq "output"} {
                lappend outputs $pin
            } elseif {$direction eq "input"} {
                lappend inputs $pin
                if {[sta::is_clock $pin]} {
                    lappend clocks $pin
                }
            }
        }
        if {![llength $outputs]} continue
        set tree [dict exists $fixed [db_name $inst]]
        set slack 1e9
        foreach pin $outputs {
            if {[sta::is_clock $pin]} {
                set tree 1
            }
            set pin_slack [get_property $pin slack_max]
            if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
        if {[llength $clocks]} {
            set inputs $clocks
        }
        set delay [expr {[worst_arrival $outputs] - [worst_arrival $inputs]}]
        if {$delay < 0 || $delay > 1e6} {
            set delay 0
        }
        puts $out [join [list [db_name $inst] $master $tree [format %.3f $slack] [format %.3f $delay]] \t]
    }
    close $out
}

proc swap {file} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set in [open $file]
    while {[gets $in line] >= 0} {
        lassign [split $line \t] name master
        set inst [$block findInst $name]
        set new [$db findMaster $master]
        if {$inst eq "NULL" || $new eq "NULL"} {
            error "swap: no instance $name or no master $master"
        }
        $inst swapMaster $new
    }
    close $in
}

# every cell that shares a net with a cell of the path, so that side loads and leaf clock nets count too
proc neighbours {pins} {
    set names {}
    foreach pin $pins {
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq ""} continue
        foreach inst_pin [get_pins -of_objects $inst] {
            set net [get_nets -quiet -of_objects $inst_pin]
            if {$net eq ""} continue
            foreach other [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]] {
                dict set names [db_name $other] 1
            }
        }
    }
    return [dict keys $names]
}

proc path_pins {end} {
    set pins {}
    foreach point [get_property $end points] {
        lappend pins [get_property $point pin]
    }
    return $pins
}

# endpoints under the margins and pins over their slew or load limit, with the cells near each
proc check {file setup_margin hold_margin} {
    set out [open $file w]
    foreach {side kind margin} [list max setup $setup_margin min hold $hold_margin] {
        foreach end [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
            set pins [path_pins $end]
            set label "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
            puts $out [join [list $kind [get_full_name [get_property $end endpoint]] [format %.3f [get_property $end slack]] $label [join [neighbours $pins] " "]] \t]
        }
    }

    # report_check_types gives the only list of violators, so each line that names one must parse
    report_check_types -max_slew -max_capacitance -violators > $file.electrical
    set in [open $file.electrical]
    set report [read $in]
    close $in
    foreach line [split $report \n] {
        if {![string match *VIOLATED* $line]} continue
        set name [lindex $line 0]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq "" || ![regexp {(-?[0-9.]+) \(VIOLATED\)} $line -> slack]} {
            close $out
            error "check: unparsed line '$line'"
        }
        puts $out [join [list electrical $name $slack $name [join [neighbours $pin] " "]] \t]
    }
    close $out
}

# one command a line from the controller, each answered by a line of its own
puts ECO_READY
flush stdout
while {[gets stdin line] >= 0} {
    if {[catch {uplevel #0 $line} message]} {
        puts "ECO_ERROR $message"
    }
    puts ECO_READY
    flush stdout
}
