set views $::env(BUILD_DIR)/views

if {[info exists ::env(VIEW_CORNER)]} {
    source flow/kit.tcl
    set corner $::env(VIEW_CORNER)
    set source $::env(BUILD_DIR)/$::env(VIEW_SOURCE)
    read_db $source.odb
    read_corners [list $corner]
    kit_settings
    read_spef $source.spef

    # One corner a session, because with several loaded the fast view takes the slow
    # clock-to-output. The driving cells are left out, since write_timing_model would
    # count each input's driver, the clock ports' too, into every arc of the model.
    rename ::set_driving_cell ""
    proc ::set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    write_timing_model -scene $corner -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
        $views/$::env(DESIGN)_$corner.lib
    exit
}

# models of every corner, slowest first
set failures {}
set libraries $::env(VIEW_LIBS)
define_corners {*}[dict keys $libraries]
dict for {corner file} $libraries {
    set model [open $file]
    set first [gets $model]
    close $model
    if {![regexp "^library \\($::env(DESIGN)_$corner\\)" $first]} {
        lappend failures "$file is not the model of $corner: $first"
    }
    read_liberty -corner $corner $file
}

# one instance of the model, its ports wired out under the same names
set netlist [open $::env(VIEW_NETLIST)]
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\w+\s*;} [read $netlist]]
close $netlist
set ports [lmap declaration $declarations {regsub {^.*?(\w+)\s*;$} $declaration {\1}}]
set wrapper [open $views/model_check.v w]
puts $wrapper "module model_check ([join $ports {, }]);"
puts $wrapper [join [lmap declaration $declarations {string trim $declaration}] \n]
puts $wrapper "$::env(DESIGN) u_block ([join [lmap port $ports {string cat .$port ( $port )}] {, }]);"
puts $wrapper endmodule
close $wrapper
read_verilog $views/model_check.v
link_design model_check
create_clock -name clk_smp -period 1000 [get_ports clk_smp]
create_clock -name clk_fab -period 4000 [get_ports clk_fab]
# With ideal clocks the timer takes the model's clock-tree path off every arc, so the clocks
# are propagated to compare the whole clock-to-output delay.
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]

# worst clock-to-output of every output at each corner, from the unconstrained paths
set outputs [lmap port [all_outputs] {get_name $port}]
if {![llength $outputs]} {
    lappend failures "the model of $::env(VIEW_NETLIST) has no output"
}
foreach corner [dict keys $libraries] {
    foreach port $outputs {
        set paths [find_timing_paths -to [get_ports $port] -unconstrained -path_delay max -scenes $corner \
            -group_path_count 1 -endpoint_path_count 1]
        set times [lmap path $paths {expr {1e12 * [$path data_arrival_time]}}]
        if {![llength $times]} {
            lappend failures "$port has no clock-to-output arc at $corner"
            continue
        }
        set arrival($corner,$port) [tcl::mathfunc::max {*}$times]
    }
}

# every output of a faster corner below the same output of the slower one
set lines {}
set slower ""
foreach corner [dict keys $libraries] {
    foreach group [lsort -unique [lmap port $outputs {regsub {\[\d+\]$} $port ""}]] {
        set times {}
        foreach name [array names arrival $corner,$group*] {
            lappend times $arrival($name)
        }
        if {[llength $times]} {
            lappend lines [format "%-3s %-14s clock-to-output %7.1f to %7.1f ps" $corner $group \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
    }
    if {$slower ne ""} {
        set compared 0
        set over {}
        foreach port $outputs {
            if {![info exists arrival($corner,$port)] || ![info exists arrival($slower,$port)]} continue
            incr compared
            if {$arrival($corner,$port) >= $arrival($slower,$port)} {
                lappend over [format "%s %.1f ps against %.1f ps" $port $arrival($corner,$port) $arrival($slower,$port)]
            }
        }
        if {!$compared} {
            lappend failures "no output could be compared between $slower and $corner"
        }
        if {[llength $over]} {
            lappend failures "[llength $over] of $compared outputs are not faster at $corner than at $slower, first [lindex $over 0]"
        }
    }
    set slower $corner
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
lappend lines {*}[lmap failure $failures {string cat "FAIL " $failure}]
lappend lines "liberty check $verdict: [llength $outputs] outputs at [join [dict keys $libraries] {, }]"
set report [open $::env(VIEW_CHECK) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
