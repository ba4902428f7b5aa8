source flow/quad/kit.tcl
read_db $::env(BUILD_DIR)/5_route.odb
read_quad_corners ss
kit_settings
set db [ord::get_db]
set block [ord::get_db_block]
set swaps_file $::env(BUILD_DIR)/5_2_clock_swaps.txt

# Extraction drops the router's patches from the database, so the swaps are chosen in one session
# and applied to the routed database, as it was, in a second one.
if {[info exists ::env(CLOCK_SWAPS_APPLY)]} {
    set swaps [open $swaps_file]
    while {[gets $swaps line] >= 0} {
        lassign $line name master
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
            error "cannot swap $name to $master"
        }
        $inst swapMaster [$db findMaster $master]
    }
    close $swaps
    write_db $::env(BUILD_DIR)/5_2_clock.odb
    exit
}

# extracted parasitics of the routed top
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/5_2_clock.spef
read_spef $::env(BUILD_DIR)/5_2_clock.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set report_corners {ss}
source flow/quad/clock_report.tcl

# The clock trims of the tree stage ran on global-route parasitics, and after extraction the
# stand-ins' pins came out 26 to 58 ps ahead of the blocks' registers at ss, and clk_fab 10 ps
# behind clk_smp at the blocks' pins. Buffers that drive only one of these are swapped to a
# slower or faster flavour of the same footprint, which leaves every wire as routed.
proc sinks_of {inst} {
    set found {}
    set output [lindex [lsearch -all -inline -not [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""] 0]
    foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set name [[[$load getInst] getMaster] getName]
        if {[string match BUF* $name] || [string match CKINV* $name]} {
            lappend found {*}[sinks_of [$load getInst]]
        } else {
            lappend found [[$load getInst] getName]/[[$load getMTerm] getName]
        }
    }
    return $found
}
set buffers {}
foreach net_name {clk_smp clk_fab} {
    set queue [list [$block findNet $net_name]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set name [[$inst getMaster] getName]
            if {[string match BUF* $name] || [string match CKINV* $name]} {
                dict set buffers [$inst getName] [sinks_of $inst]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} { lappend queue [$iterm getNet] }
                }
            }
        }
    }
}
set swaps {}
proc swap_to {inst_name flavour} {
    global db block swaps
    set inst [$block findInst $inst_name]
    set name [[$inst getMaster] getName]
    set new [regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$flavour"]
    if {$new eq $name || [$db findMaster $new] eq "NULL"} { return 0 }
    $inst swapMaster [$db findMaster $new]
    lappend swaps [list $inst_name $new]
    return 1
}
proc mean_of {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [lindex [arrival $pin ss] 1]}] }
    return [expr {$sum / [llength $pins]}]
}
proc only_in {sinks allowed} {
    foreach sink $sinks { if {$sink ni $allowed} { return 0 } }
    return [expr {[llength $sinks] > 0}]
}

# groups of sinks
set smp_pins {}
set fab_pins {}
foreach index {0 1 2 3} {
    lappend smp_pins u_ch$index/clk_smp
    lappend fab_pins u_ch$index/clk_fab
}
set registers [expr {[mean_of $smp_pins] + [dict get $insertion ss clk_smp]}]
set fab_sinks {}
dict for {name sinks} $buffers {
    if {[lsearch $sinks u_ch0/clk_fab] >= 0} { set fab_sinks [lsort -unique [concat $fab_sinks $sinks]] }
}

# each stand-in slower, from its pin upwards, until it meets the blocks' registers
foreach index {0 1 2 3} {
    set pin u_dac$index/clk_smp
    set own {}
    dict for {name sinks} $buffers {
        if {[only_in $sinks [list $pin]]} { lappend own $name }
    }
    foreach name [lreverse $own] {
        if {[lindex [arrival $pin ss] 1] >= $registers - 5.0} break
        if {[swap_to $name R]} { puts [format "%s: %s to RVT, %.1f ps" $pin $name [lindex [arrival $pin ss] 1]] }
    }
    puts [format "%s at ss: %.1f ps, blocks' registers %.1f ps" $pin [lindex [arrival $pin ss] 1] $registers]
}

# The top's own clk_smp registers share their branch with the stand-ins down to their last
# buffers, so they are left as the tree has them and only reported. Their arrival is taken at
# each one's active edge, as the budget reference takes it, the falling edge for the latches.
set sum 0.0
set count 0
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_smp] {
    set sum [expr {$sum + [sta::time_sta_ui [dict get $corners ss]]}]
    incr count
}
puts [format "top registers at ss: %.1f ps, blocks' registers %.1f ps" [expr {$sum / $count}] $registers]

# the clk_fab root faster until the blocks' clk_fab pins meet their clk_smp pins
set own {}
dict for {name sinks} $buffers {
    if {[llength $sinks] == [llength $fab_sinks] && [only_in $sinks $fab_sinks]} { lappend own $name }
}
foreach name $own {
    if {[mean_of $fab_pins] <= [mean_of $smp_pins] + 3.0} break
    swap_to $name SL
}
puts [format "clk_fab pins at ss: %.1f ps, clk_smp pins %.1f ps" [mean_of $fab_pins] [mean_of $smp_pins]]

set file [open $swaps_file w]
foreach swap $swaps { puts $file $swap }
close $file
puts "[llength $swaps] clock buffers swapped"
