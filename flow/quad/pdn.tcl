add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The M8 and M9 straps continue the blocks' own, 1.6 um wide every 10.8 um. Mirrored neighbours
# put their straps on different tracks, so each half of the die takes the lattice of the two blocks
# on its side: M9 that of the west or east pair, M8 that of the south or north pair. M9 runs over
# the blocks, whose abstract leaves a corridor along each supply strap, and lies on their M9 pins.
# pdngen centres a strap at the grid's edge plus its offset.
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / 1000.0}]
set core_y [expr {[[[ord::get_db_block] getCoreArea] yMin] / 1000.0}]
set core_x_end [expr {[[[ord::get_db_block] getCoreArea] xMax] / 1000.0}]
set core_y_end [expr {[[[ord::get_db_block] getCoreArea] yMax] / 1000.0}]
set half_x [expr {$die_x / 2}]
set half_y [expr {$die_y / 2}]
proc lattice_straps {layer first_net centre low high core} {
    # every pair of the lattice through centre, the first net's strap there, that lies between low and high
    set first [expr {$centre - 10.8 * floor(($centre - 0.8 - $low) / 10.8)}]
    set count [expr {int(floor(($high - 4.0 - $first) / 10.8)) + 1}]
    add_pdn_stripe -grid core -layer $layer -width 1.6 -spacing 1.6 -pitch 10.8 \
        -starts_with [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}] \
        -offset [expr {$first - $core}] -number_of_straps $count
}

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 and M6 straps are shifted against the block's own grid so that none runs within 0.35 um
# of a block or stand-in edge that carries pins. An M5 strap 0.12 um from the west edge of u_ch0
# left ahb_haddr[0] without an access point.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.33
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 1.0
# block strap centres: VSS 3.08 and VDD 6.28 um from the block's origin, so mirrored blocks
# have VDD first from the west or the south
lattice_straps M9 VDD [expr {$west + $width - 6.28}] $core_x $half_x $core_x
lattice_straps M9 VSS [expr {$east + 3.08}] $half_x $core_x_end $core_x
lattice_straps M8 VDD [expr {$south + $height - 6.28}] $core_y $half_y $core_y
lattice_straps M8 VSS [expr {$north + 3.08}] $half_y $core_y_end $core_y
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}
# the default via arrays on V6 and V8 break the spacing rules of the kit
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

pdngen

# pdngen stops each M9 strap short of every block and stand-in. Along the corridors of their
# abstracts each column becomes one strap from the die's south edge to its north edge, lying on
# the blocks' and stand-ins' M9 pins. The column is 2.0 um wide, the kit's widest M9, on the 1.6 um
# pin: it stays inside the corridor's 0.4 um margin and 1.2 um from the other rail's strap of the
# pair, against 1.0 um for wide metal. The width lowers the drop along the blocks' straps, which
# carry each block's whole current from the bump rows.
set column_margin 200
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
    set columns {}
    foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $m9} continue
            set key [list [$shape xMin] [$shape xMax]]
            if {[dict exists $columns $key]} {
                lassign [dict get $columns $key] low high
                dict set columns $key [list [expr {min($low, [$shape yMin])}] [expr {max($high, [$shape yMax])}] $wire]
            } else {
                dict set columns $key [list [$shape yMin] [$shape yMax] $wire]
            }
        }
    }
    dict for {key span} $columns {
        lassign $key left right
        lassign $span low high wire
        odb::dbSBox_create $wire $m9 [expr {$left - $column_margin}] $low [expr {$right + $column_margin}] $high STRIPE
    }
}
