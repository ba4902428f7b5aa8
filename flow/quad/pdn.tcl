add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The M8 and M9 straps continue the blocks' own, 1.6 um wide every 10.8 um with VSS 3.2 um below
# VDD. Mirrored neighbours put their straps on different tracks, so each half of the die takes the
# lattice of the two blocks on its side: M9 that of the west or east pair, M8 that of the south or
# north pair.
proc strap_start {vdd_centre low} {
    # first VSS lower edge at or after low, on the lattice of vdd_centre
    set edge [expr {$vdd_centre - 3.2 - 0.8}]
    return [expr {$edge - 10.8 * floor(($edge - $low) / 10.8)}]
}
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / 1000.0}]
set core_y [expr {[[[ord::get_db_block] getCoreArea] yMin] / 1000.0}]
set half_x [expr {$die_x / 2}]
set half_y [expr {$die_y / 2}]

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 and M6 straps are shifted against the block's own grid so that none runs within 0.35 um
# of a block or stand-in edge that carries pins. An M5 strap 0.12 um from the west edge of u_ch0
# left ahb_haddr[0] without an access point.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.33
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 1.0
foreach {layer start end centre} [list \
    M9 $core_x $half_x [expr {$west + $width - 6.28}] \
    M9 $half_x [expr {$die_x - $core_x}] [expr {$east + 6.28}] \
    M8 $core_y $half_y [expr {$south + $height - 6.28}] \
    M8 $half_y [expr {$die_y - $core_y}] [expr {$north + 6.28}]] {
    set first [strap_start $centre $start]
    set count [expr {int(floor(($end - $first - 4.8) / 10.8)) + 1}]
    add_pdn_stripe -grid core -layer $layer -width 1.6 -spacing 1.6 -pitch 10.8 \
        -offset [expr {$first - [expr {$layer eq "M9" ? $core_x : $core_y}]}] -number_of_straps $count
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}
# the default via arrays on V6 and V8 break the spacing rules of the kit
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

pdngen
