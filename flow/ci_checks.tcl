source flow/kit.tcl
read_db $::env(BUILD_DIR)/3_1_global_place.odb
read_corners
set failures {}

# every object that the constraints name must exist
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
    if {[regexp {^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)} $line]} {
        lappend failures "constraint: $line"
    }
}
kit_settings

# every endpoint timed, every clock and port delay in place; a spare flop's clock pin is tied low
# until a fix uses it, so it is the only object that may be unclocked
utl::teeStringBegin
set setup_clean [check_setup -verbose]
set setup_report [utl::teeStringEnd]
if {!$setup_clean} {
    set others {}
    foreach line [split $setup_report \n] {
        if {[regexp {^\s+(\S+)$} $line -> object] && ![regexp {^spare_r\d+_c\d+_dff_\d+/CLK$} $object]} {
            lappend others $object
        }
    }
    if {[llength $others] > 0 || ![regexp {unclocked} $setup_report]} {
        lappend failures "check_setup reports unconstrained or unclocked objects: [lrange $others 0 9]"
    }
}

# every supply pin on its net, the grid itself is checked in the floorplan
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "ci checks passed"
