source flow/quad/kit.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set view $::env(FLAT_VIEW)
if {$mode ni {func shift} || $corner ni {ss tt ff} || $view ni {flat model}} {
    error "FLAT_MODE func|shift, FLAT_CORNER ss|tt|ff and FLAT_VIEW flat|model, not $mode, $corner and $view"
}
set top_netlist $::env(QUAD_NETLIST)
set top_spef $::env(QUAD_SPEF)
# the block's netlist and parasitics from its build, its timing models from the committed views
set block_build $::env(BLOCK_BUILD_VIEWS)
set sdc constraints/seg_quad.$mode.sdc
set folder $::env(FLAT_DIR)/$mode/$corner
file mkdir $folder
foreach file [list $top_netlist $top_spef $sdc $block_build/seg_channel.v $block_build/seg_channel_$corner.spef \
        $block_views/seg_channel_$corner.lib $dac_views/seg_dac_retime_$corner.lib] {
    if {![file exists $file]} { error "$file is missing" }
}
set openroad [expr {[info commands ::ord::get_db] ne ""}]

# shift reads the clock gates' unconditional arc, as the block's own sign-off does
if {$mode eq "shift"} {
    source flow/gate_liberty.tcl
}

# design and parasitics
if {$view eq "model"} {
    # openroad, so that the budget reference skips the blocks and stand-ins as macros, as sign-off does
    if {!$openroad} { error "the model view runs in openroad" }
    read_quad_lefs
    read_quad_corners [list $corner]
    read_verilog $top_netlist
    link_design seg_quad
    read_spef $top_spef
} else {
    # sta, which links the blocks' hierarchy and reads each block's SPEF under its instance
    if {$openroad} { error "the flat view runs in sta" }
    if {[info commands suppress_message] eq ""} {
        proc suppress_message {tool id} { sta::suppress_msg_id $id }
    }
    read_corners [list $corner]
    # the block's SRAMs have a typical view only, which it uses at every corner
    foreach macro {fakeram7_64x256 fakeram_256x64} {
        read_liberty $lib_dir/$macro.lib
    }
    read_liberty $dac_views/seg_dac_retime_$corner.lib
    read_verilog $block_build/seg_channel.v
    read_verilog $top_netlist
    link_design seg_quad
    read_spef $top_spef
    foreach index {0 1 2 3} {
        read_spef -path u_ch$index $block_build/seg_channel_$corner.spef
    }
}

# Every driver must be annotated but the spare cells' open outputs.
report_parasitic_annotation -report_unannotated > $folder/${view}_annotation.txt
set missing {}
foreach line [split [read [open $folder/${view}_annotation.txt]] \n] {
    if {[regexp {^\s+(\S+)$} $line -> name] && ![string match */spare_* $name]} { lappend missing $name }
}
if {[llength $missing]} {
    error "[llength $missing] drivers without parasitics, first [lindex $missing 0]"
}

# constraints
set ::clock_tree_built 1
set references $::env(FLAT_DIR)/$mode/$corner/model_reference.tsv
if {$view eq "model"} {
    read_sdc $sdc
    set output [open $references w]
    puts $output [join {clock pin} \t]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        puts $output [join [split $key ,] \t]
    }
    close $output
} else {
    # The top's registers alone set the reference, as in the model session. With the blocks linked,
    # at_mean_arrival would average over every block register and move the reference off the top's own.
    if {![file exists $references]} { error "$references is missing: run the model view first" }
    set chosen {}
    foreach line [lrange [split [string trim [read [open $references]]] \n] 1 end] {
        if {[llength [split $line \t]] != 2} { error "$references: cannot read '$line'" }
        dict set chosen {*}[split $line \t]
    }
    set text [read [open $sdc]]
    foreach clock [lsort -unique [regexp -all -inline {\[at_mean_arrival \w+\]} $text]] {
        regexp {(\w+)\]$} $clock -> name
        if {![dict exists $chosen $name]} { error "$references names no reference for $name" }
        set text [string map [list $clock "\[list -clock $name -reference_pin \[get_pins {[dict get $chosen $name]}\]\]"] $text]
    }
    if {[string first at_mean_arrival $text] >= 0} { error "$sdc: a reference that is not \[at_mean_arrival CLOCK\]" }
    set output [open $folder/flat.sdc w]
    puts -nonewline $output $text
    close $output
    read_sdc $folder/flat.sdc

    # the block's own constraints on what lies inside it
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
    if {$mode eq "func"} {
        set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_smp]
        set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_smp]
    }
}
# sign-off times propagated clocks, which at_mean_arrival sets but the fixed reference does not
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
sta::find_requireds

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

proc name {pin} {
    return [get_full_name $pin]
}

# clock arrival at the registers, by group
set skip {fakeram7_64x256 fakeram_256x64 seg_dac_retime seg_channel}
set table [open $folder/${view}_clocks.tsv w]
puts $table [join {clock group registers mean_ps min_ps max_ps} \t]
set means {}
dict for {clock pins} [::clock_arrival::latencies $skip] {
    set groups {}
    dict for {pin corners} $pins {
        set name [name $pin]
        set group [expr {[regexp {^(u_ch\d)/} $name -> block] ? $block : "top"}]
        dict lappend groups $group [sta::time_sta_ui [lindex $corners 1]]
        dict lappend groups all [sta::time_sta_ui [lindex $corners 1]]
    }
    dict for {group values} $groups {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set means $clock $group $mean
        puts $table [join [list $clock $group [llength $values] [format %.1f $mean] [format %.1f [tcl::mathfunc::min {*}$values]] \
            [format %.1f [tcl::mathfunc::max {*}$values]]] \t]
    }
}
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    set arrival [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
    puts $table [join [list $clock reference:$label 1 [format %.1f [sta::time_sta_ui [lindex [dict get $arrival $clock] 1]]] - -] \t]
}
if {$view eq "flat"} {
    dict for {clock label} $chosen {
        set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $label] vertices] 0] rise 1]
        puts $table [join [list $clock reference:$label 1 [format %.1f [sta::time_sta_ui [lindex [dict get $arrival $clock] 1]]] - -] \t]
    }
}

# In the model, the block's registers lie behind its clock pin by the model's insertion delay,
# midway between its early and late clock-tree paths.
if {$view eq "model"} {
    set text [read [open $block_views/seg_channel_$corner.lib]]
    foreach clock_pin {clk_smp clk_fab} {
        set values {}
        set start [string first "pin(\"$clock_pin\")" $text]
        foreach type {min_clock_tree_path max_clock_tree_path} {
            set pattern {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
            if {![regexp -start $start [string map [list TYPE $type] $pattern] $text -> rise]} {
                error "no $type for $clock_pin in the $corner model"
            }
            lappend values $rise
        }
        set insertion [expr {([tcl::mathop::+ {*}$values]) / 2.0}]
        foreach index {0 1 2 3} {
            set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin u_ch$index/$clock_pin] vertices] 0] rise 1]
            dict for {clock corners} $arrival {
                set time [expr {[sta::time_sta_ui [lindex $corners 1]] + $insertion}]
                puts $table [join [list $clock u_ch$index 0 [format %.1f $time] - -] \t]
            }
        }
    }
}
close $table

# Anchors: each block pin, and the top's own endpoints. In the flat view a block pin is
# hierarchical and has no timing node, so its input is timed at the block's first cells
# behind it, and its output at the top's cells in front of it.
proc leaves {pin inside} {
    set found {}
    set block [lindex [split [name $pin] /] 0]
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set leaf [$pins next]
        if {![$leaf is_leaf] && ![$leaf is_top_level_port]} continue
        set within [string match $block/* [name $leaf]]
        if {$within == $inside} { lappend found $leaf }
    }
    $pins finish
    return $found
}

proc classify {port} {
    switch -glob -- $port {
        frame_sync { return frame }
        ahb_hrdata* - ahb_hreadyout - ahb_hresp { return host_out }
        ahb_* { return host_in }
        dac_* { return sample }
        scan_in* - scan_out* { return scan }
    }
    return ""
}

proc clock_of {path} {
    return [lindex [$path tag] 3]
}

# the data path's first pin, after the clock network that leads to it
proc start_of {path} {
    set pins [$path pins]
    foreach pin $pins {
        if {[sta::is_clock $pin]} { return [name $pin] }
    }
    return [name [lindex $pins end]]
}

proc object {label} {
    set pin [sta::find_pin $label]
    if {$pin eq "NULL" || $pin eq ""} { error "no pin or port $label" }
    return $pin
}

set anchors {}
foreach index {0 1 2 3} {
    foreach pin [get_pins u_ch$index/*] {
        set port [lindex [split [name $pin] /] end]
        set class [classify $port]
        if {$class eq ""} continue
        set direction [get_property $pin direction]
        if {$view eq "model"} {
            set timed [list $pin]
            set driver $pin
        } elseif {$direction eq "input"} {
            set timed [leaves $pin 1]
            set driver ""
        } else {
            set timed [leaves $pin 0]
            set driver [lindex [lmap leaf [leaves $pin 1] {expr {[$leaf is_driver] ? $leaf : [continue]}}] 0]
        }
        # an input that the block leaves open (ahb_htrans[0]) is listed as untimed
        if {![llength $timed] && $direction eq "output"} { error "[name $pin] reaches no cell in the $view view" }
        lappend anchors [list $class [name $pin] $direction $timed $driver]
    }
}
foreach label {frame_sync_q_reg/D u_ahb.select_q[0]_reg/D u_ahb.select_q[1]_reg/D u_lockup_host.q_latch/D u_lockup_frame.q_latch/D} {
    set class [switch -glob -- $label { frame* { string cat frame } u_ahb* { string cat host_in } default { string cat scan } }]
    lappend anchors [list $class $label input [list [object $label]] ""]
}
foreach port [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[*]}] {
    set class [expr {[string match scan* [name $port]] ? "scan" : "host_out"}]
    lappend anchors [list $class [name $port] output [list [object [name $port]]] ""]
}

# worst path through each anchor; the endpoint beyond a block output is searched afterwards
proc worst_through {timed side} {
    set best ""
    foreach pin $timed {
        foreach vertex [$pin vertices] {
            set path [sta::vertex_worst_slack_path $vertex $side]
            if {$path eq "NULL" || $path eq ""} continue
            if {$best eq "" || [$path slack] < [$best slack]} { set best $path }
        }
    }
    return $best
}

set rows {}
foreach anchor $anchors {
    lassign $anchor class label direction timed driver
    foreach {side check} {max setup min hold} {
        set path [worst_through $timed $side]
        if {$path eq "" || [$path slack] > 1e-6} {
            lappend rows [list $class $check $label untimed - - -]
            continue
        }
        set pins [$path pins]
        set start [start_of $path]
        set end [expr {$direction eq "input" && $view eq "model" ? $label : ""}]
        if {[string match u_dac* [name [lindex $pins 0]]]} { set end [name [lindex $pins 0]] }
        if {[string first / $label] < 0 || [string match *_reg/D $label] || [string match *_latch/D $label]} { set end $label }
        lappend rows [list $class $check $label [ps [$path slack]] $start $end [clock_of $path]]
    }
}

# arrival at each block input and the top's required time at each block output, by clock
proc times {pins side kind} {
    set found {}
    foreach pin $pins {
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {[regexp {\(clock } [$path tag]]} continue
                    set time [expr {$kind eq "arrival" ? [$path arrival] : [$path required]}]
                    if {abs($time) > 1e-6} continue
                    set clock [clock_of $path]
                    set worse [expr {($kind eq "arrival") == ($side eq "max") ? "max" : "min"}]
                    if {![dict exists $found $clock] || [tcl::mathfunc::$worse $time [dict get $found $clock]] != [dict get $found $clock]} {
                        dict set found $clock $time
                    }
                }
                $paths finish
            }
        }
    }
    return $found
}

set table [open $folder/${view}_pins.tsv w]
puts $table [join {pin direction clock side time_ps} \t]
foreach anchor $anchors {
    lassign $anchor class label direction timed driver
    if {![string match u_ch* $label]} continue
    if {$direction eq "input" && ![llength $timed]} {
        puts $table [join [list $label $direction - unloaded -] \t]
        continue
    }
    if {$direction eq "input"} {
        set pins $timed
        set kind arrival
    } else {
        set pins [list $driver]
        set kind required
    }
    if {$direction eq "output" && $driver eq ""} { error "$label has no driver in the $view view" }
    foreach side {max min} {
        dict for {clock time} [times $pins $side $kind] {
            puts $table [join [list $label $direction $clock $side:$kind [ps $time]] \t]
        }
    }
}
close $table

# endpoints of the ten worst rows of each class and check, in this view and in the model's
proc worst_ten {rows} {
    set ranked {}
    foreach row $rows {
        lassign $row class check label slack
        # setup into a lockup latch borrows time and shows zero slack, so a hop is ranked at the receiving scan_in
        if {$check eq "setup" && [regexp {^u_ch[012]/scan_out} $label]} continue
        if {$slack ne "untimed"} { dict lappend ranked $class,$check [list $slack $label] }
    }
    set found {}
    dict for {key entries} $ranked {
        foreach entry [lrange [lsort -real -index 0 $entries] 0 9] { dict set found $key,[lindex $entry 1] 1 }
    }
    return $found
}
set listed [worst_ten $rows]
if {$view eq "flat"} {
    set model_rows {}
    foreach line [lrange [split [string trim [read [open $folder/model_paths.tsv]]] \n] 1 end] {
        lappend model_rows [split $line \t]
    }
    set listed [dict merge $listed [worst_ten $model_rows]]
}
set table [open $folder/${view}_paths.tsv w]
puts $table [join {class check anchor slack_ps startpoint endpoint clock} \t]
foreach row $rows {
    lassign $row class check label slack start end clock
    if {$slack ne "untimed" && $end eq "" && ($view eq "model" || [dict exists $listed $class,$check,$label])} {
        set side [expr {$check eq "setup" ? "max" : "min"}]
        set found [find_timing_paths -from [list [object $start]] -through [list [object $label]] -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1]
        if {![llength $found]} {
            set found [find_timing_paths -through [list [object $label]] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        }
        set end [expr {[llength $found] ? [name [get_property [lindex $found 0] endpoint]] : "not found"}]
    }
    if {$end eq ""} { set end - }
    puts $table [join [list $class $check $label $slack $start $end $clock] \t]
}
close $table

# worst slack of the session
set summary [open $folder/${view}_summary.txt w]
foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} { error "no $check path is timed in the $view view of $mode at $corner" }
    puts $summary [format "%s %s %s %s" $check [format %.1f [get_property $path slack]] \
        [name [get_property $path startpoint]] [name [get_property $path endpoint]]]
}
close $summary
