source flow/quad/kit.tcl
read_db $::env(BUILD_DIR)/3_place.odb
read_quad_corners
set failures {}

# every object that the constraints name must exist
foreach sdc [list $::env(SDC_FILE) constraints/seg_quad.shift.sdc] {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    foreach line [split $messages \n] {
        if {[regexp {^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)} $line]} {
            lappend failures "constraint in $sdc: $line"
        }
    }
}
read_sdc $::env(SDC_FILE)
kit_settings

# every endpoint timed and every port delay in place; the analog outputs alone stay untimed
utl::teeStringBegin
set setup_clean [check_setup -verbose]
set setup_report [utl::teeStringEnd]
if {!$setup_clean} {
    set others {}
    foreach line [split $setup_report \n] {
        if {[regexp {^\s+(\S+)$} $line -> object] && ![regexp {^dac_out\[[0-3]\]$} $object]} {
            lappend others $object
        }
    }
    if {[llength $others] > 0 || ![regexp {unconstrained endpoints} $setup_report]} {
        lappend failures "check_setup: [string range $setup_report 0 400]"
    }
}

# every supply pin on its net, the blocks' and stand-ins' too
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

# each block and stand-in placed as planned, the stand-in in its block's notch
foreach {index orient} {0 R0 1 MY 2 R180 3 MX} {
    foreach name [list u_ch$index u_dac$index] {
        set inst [$block findInst $name]
        if {[$inst getOrient] ne $orient || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend failures "macro: $name is [$inst getOrient] [$inst getPlacementStatus], not $orient and fixed"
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
