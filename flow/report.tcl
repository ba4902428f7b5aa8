set stage $::env(STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(BUILD_DIR)/reports
set report [open $::env(BUILD_DIR)/reports/$stage.txt w]

proc note {file text} {
    puts $text
    puts $file $text
}

# cells and threshold voltage flavours
set cells 0
set taps 0
set fill 0
set macros 0
set cell_area 0.0
array set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        incr fill
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master isBlock]} {
        incr macros
    } elseif {[string match TAPCELL* [$master getName]]} {
        incr taps
    } else {
        incr cells
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
            incr flavours($flavour)
        }
    }
}
note $report "cells: $cells standard cells, $taps taps and endcaps, $macros macros, $fill filler and decap cells"
note $report [format "vt: SLVT %.1f%%, LVT %.1f%%, RVT %.1f%% of standard cells" \
    [expr {100.0 * $flavours(SL) / $cells}] [expr {100.0 * $flavours(L) / $cells}] [expr {100.0 * $flavours(R) / $cells}]]

# utilization over the core of the L, taps and macros included
set points [[$block getCoreAreaPolygon] getPoints]
set twice 0.0
for {set index 0} {$index < [$points size]} {incr index} {
    set here [$points get $index]
    set next [$points get [expr {($index + 1) % [$points size]}]]
    set twice [expr {$twice + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
}
set core_area [expr {abs($twice) / 2 / $dbu / $dbu}]
note $report [format "utilization: %.1f%% of %.0f um2 core" [expr {100 * $cell_area / $core_area}] $core_area]

# setup at ss and hold at ff
foreach {side scene} {max ss min ff} {
    set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0] slack]
    set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach end $ends {
        set total [expr {$total + [get_property $end slack]}]
    }
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    note $report [format "%s at %s: worst slack %.1f ps, TNS %.1f ps, %d failing endpoints" $kind $scene $worst $total [llength $ends]]
}

# worst paths, overall and by unit
proc unit_of {pin} {
    set name [string map {\\ ""} [get_full_name $pin]]
    regsub {\[[0-9]+\]$} [lindex [split $name .] 0] {[*]} unit
    return [expr {[string first . $name] < 0 ? "top" : $unit}]
}

note $report "worst setup paths at ss:"
set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach end [lrange $ends 0 9] {
    note $report [format "  %8.1f  %s -> %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

note $report "worst setup slack by unit of the endpoint at ss:"
array set unit_slack {}
foreach end [find_timing_paths -path_delay max -scenes ss -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
    set unit [unit_of [get_property $end endpoint]]
    if {![info exists unit_slack($unit)]} {
        set unit_slack($unit) [list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}
foreach unit [lsort [array names unit_slack]] {
    lassign $unit_slack($unit) slack start end
    note $report [format "  %-24s %8.1f  %s -> %s" $unit $slack $start $end]
}
close $report

report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
    > $::env(BUILD_DIR)/reports/${stage}_setup.txt
report_checks -path_delay min -scenes ff -format full_clock_expanded -digits 1 > $::env(BUILD_DIR)/reports/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD_DIR)/reports/${stage}_electrical.txt
