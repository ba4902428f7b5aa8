source flow/quad/kit.tcl
read_db $::env(BUILD_DIR)/5_3_hold.odb
set db [ord::get_db]
set block [ord::get_db_block]
set swaps_file $::env(BUILD_DIR)/5_4_budget_swaps.txt

proc apply_swaps {} {
    global db block swaps_file
    set swaps [open $swaps_file]
    while {[gets $swaps line] >= 0} {
        lassign $line kind name master
        set inst [$block findInst $name]
        if {$kind ne "swap" || $inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
            error "cannot read '$line'"
        }
        $inst swapMaster [$db findMaster $master]
    }
    close $swaps
}

# chosen in sessions of one corner each and applied to the routed database, as it was, in a last one
if {[info exists ::env(BUDGET_SWAPS_APPLY)]} {
    apply_swaps
    write_db $::env(BUILD_DIR)/5_4_budget.odb
    exit
}

set corner $::env(BUDGET_CORNER)
read_quad_corners $corner
kit_settings
if {$corner eq "ss"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(BUILD_DIR)/5_4_budget.spef
    set changes {}
} else {
    apply_swaps
    set changes {}
}
read_spef $::env(BUILD_DIR)/5_4_budget.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set report_corners [list $corner]
source flow/quad/clock_report.tcl
source flow/quad/budget.tcl

# The final route moves these paths by several ps from the probe route's, so the swaps are made
# again on the routed top, at ss and at ff each alone, as sign-off takes the ports' reference
# register at each corner alone. The test bus inputs need more than their 400 ps at every corner,
# and their paths become SLVT whole.
if {$corner eq "ss"} {
    set host_pins [lsort [lmap pin [get_pins {u_ch*/ahb_hrdata[*] u_ch*/ahb_hreadyout u_ch*/ahb_hresp}] {get_full_name $pin}]]
    set test_pins [lsort [lmap pin [get_pins {u_ch0/scan_in[*]}] {
        expr {[regexp {\[[01]\]$} [get_full_name $pin]] ? [continue] : [get_full_name $pin]}
    }]]
    puts "host outputs at ss before: [worst_late $host_pins clk_fab 4000.0 ss]"
    puts "test bus inputs at ss before: [worst_late $test_pins clk_smp 0.0 ss]"
    swap_over $host_pins clk_fab 4000.0 1775.0 ss
    swap_over $test_pins clk_smp 0.0 375.0 ss
    puts "host outputs at ss after: [worst_late $host_pins clk_fab 4000.0 ss]"
    puts "test bus inputs at ss after: [worst_late $test_pins clk_smp 0.0 ss]"
    set mode w
} else {
    set test_pins [lsort [lmap pin [get_pins {u_ch3/scan_out[*]}] {get_full_name $pin}]]
    puts "test bus outputs at ff before: [worst_late $test_pins clk_smp 1000.0 ff]"
    swap_over $test_pins clk_smp 1000.0 375.0 ff
    puts "test bus outputs at ff after: [worst_late $test_pins clk_smp 1000.0 ff]"
    set mode a
}

set file [open $swaps_file $mode]
foreach change $changes { puts $file $change }
close $file
puts "[llength $changes] cells swapped at $corner"
