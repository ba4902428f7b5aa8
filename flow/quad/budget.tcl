# block pins held to the block's own budgets in the model, with the top's cells on their
# worst paths swapped to SLVT; the caller has read the timing and the clock report

proc swap_to {inst flavour} {
    global db changes
    set name [[$inst getMaster] getName]
    set new [regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$flavour"]
    if {$new eq $name || [$db findMaster $new] eq "NULL"} { return 0 }
    $inst swapMaster [$db findMaster $new]
    lappend changes [list swap [$inst getName] $new]
    return 1
}

# For an output, the block's mean register arrival plus the period less the required time at the
# pin; for an input, the arrival at the pin less that mean.
proc pin_late {pin clock period corner} {
    global insertion
    # the clock arrival first, since it updates the timing and would leave the path invalid
    regexp {^(u_ch\d)/} $pin -> instance
    set registers [expr {[lindex [arrival $instance/$clock $corner] 1] + [dict get $insertion $corner $clock]}]
    set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay max -corner $corner -group_path_count 1] 0]
    if {$path eq ""} { error "no path through $pin" }
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $pin} { set arrival [get_property $point arrival] }
    }
    if {![info exists arrival]} { error "$pin is not on its own worst path" }
    if {[get_property [get_pins $pin] direction] eq "output"} {
        return [list [expr {$registers + $period - $arrival - [get_property $path slack]}] $path]
    }
    return [list [expr {$arrival - $registers}] $path]
}

proc worst_late {pins clock period corner} {
    set worst {}
    foreach pin $pins {
        regexp {^(u_ch\d)/} $pin -> instance
        set late [lindex [pin_late $pin $clock $period $corner] 0]
        if {![dict exists $worst $instance] || $late > [dict get $worst $instance]} { dict set worst $instance $late }
    }
    return [join [lmap {instance late} $worst {format "%s %.1f ps" $instance $late}] ", "]
}

# the top's cells between the pin and the port, after an output and ahead of an input
proc swap_over {pins clock period target corner} {
    set block [ord::get_db_block]
    set swapped 1
    while {$swapped} {
        set swapped 0
        foreach pin $pins {
            lassign [pin_late $pin $clock $period $corner] late path
            if {$late <= $target} continue
            # the path's cells are named first, since a swap invalidates the path
            set output [expr {[get_property [get_pins $pin] direction] eq "output"}]
            set cells {}
            set after 0
            foreach point [get_property $path points] {
                set point_pin [get_property $point pin]
                if {[get_full_name $point_pin] eq $pin} { set after 1 }
                if {$after != $output || [get_property $point_pin direction] ne "output"} continue
                set cell [get_cells -quiet -of_objects $point_pin]
                if {$cell ne "" && ![regexp {^u_(ch|dac)\d/} [get_full_name $cell]/]} { lappend cells [get_full_name $cell] }
            }
            foreach name $cells {
                if {[swap_to [$block findInst $name] SL]} { set swapped 1 }
            }
        }
    }
    foreach pin $pins {
        set late [lindex [pin_late $pin $clock $period $corner] 0]
        if {$late > $target} { puts [format "%s stays at %.1f ps with its path in SLVT" $pin $late] }
    }
}
