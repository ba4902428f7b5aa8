source flow/quad/kit.tcl
read_db $::env(BUILD_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline: four blocks around the centre cross, a ring to the die edge
set width 215.136
set height 176.040
set channel $::env(QUAD_CHANNEL)
set ring_x $::env(QUAD_RING_X)
set ring_y $::env(QUAD_RING_Y)
set die_x [expr {2 * $ring_x + 2 * $width + $channel}]
set die_y [expr {2 * $ring_y + 2 * $height + $channel}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_x $die_y] \
    -core_area [list $margin $margin [expr {$die_x - $margin}] [expr {$die_y - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "die %.3f by %.3f um, %.0f um2; four blocks' boxes %.0f um2" $die_x $die_y \
    [expr {$die_x * $die_y}] [expr {4 * $width * $height}]]

# blocks with their notches at the die corners, each stand-in 1 um inside its notch
set west $ring_x
set east [expr {$ring_x + $width + $channel}]
set south $ring_y
set north [expr {$ring_y + $height + $channel}]
set notch_x 144.424
set notch_y 89.020
set dac_master [[ord::get_db] findMaster seg_dac_retime]
set dac_width [expr {[$dac_master getWidth] / double($dbu)}]
set dac_height [expr {[$dac_master getHeight] / double($dbu)}]
foreach {index orient x y} [list 0 R0 $east $north 1 MY $west $north 2 R180 $west $south 3 MX $east $south] {
    place_inst -name u_ch$index -orientation $orient -location [list $x $y] -status FIRM
    set dac_x [expr {$orient in {R0 MX} ? $x + $notch_x : $x + $width - $notch_x - $dac_width}]
    set dac_y [expr {$orient in {R0 MY} ? $y + $notch_y : $y + $height - $notch_y - $dac_height}]
    place_inst -name u_dac$index -orientation $orient -location [list $dac_x $dac_y] -status FIRM
}

# Mirrored neighbours 50 um apart put their pins off the top's 48 nm M4 and M5 tracks, by 8 nm
# for the blocks that the channel parity puts out of step. Each pin lattice that the kit's tracks
# miss gets a track pattern of its own, so that the router can reach every pin on a track.
foreach {layer axis} {M4 y M5 x} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set offsets {}
    foreach {inst_name orient} {u_ch0 R0 u_ch1 MY u_ch2 R180 u_ch3 MX} {
        set box [[$block findInst $inst_name] getBBox]
        set flipped [expr {$axis eq "y" ? $orient in {MX R180} : $orient in {MY R180}}]
        set low [expr {$axis eq "y" ? [$box yMin] : [$box xMin]}]
        set high [expr {$axis eq "y" ? [$box yMax] : [$box xMax]}]
        set first [expr {$flipped ? $high - 12 : $low + 12}]
        dict set offsets [expr {$first % 48}] 1
    }
    dict for {offset unused} $offsets {
        if {$offset == 12} continue
        puts "$layer: pins of a mirrored block on $axis offset [expr {$offset / 1000.0}] um, tracks added"
        set die [$block getDieArea]
        if {$axis eq "y"} {
            $grid addGridPatternY $offset [expr {([$die yMax] - $offset) / 48 + 1}] 48
        } else {
            $grid addGridPatternX $offset [expr {([$die xMax] - $offset) / 48 + 1}] 48
        }
    }
}

# no cells over the blocks and stand-ins, nor in their halos
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {[string match u_dac* [$inst getName]] ? 1.0 : 0.5}]
    set pad [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
        [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]
}
cut_rows -halo_width_x 0.5 -halo_width_y 0.5

# ports: host and frame sync on the north edge of the vertical channel, sample clock, reset and
# test inputs on its south edge, test outputs on the east edge of the horizontal channel
set centre_x [expr {$die_x / 2}]
set centre_y [expr {$die_y / 2}]
proc pins_along {names layer edge centre pitch} {
    global die_x die_y
    set count [llength $names]
    set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
    set index 0
    foreach name $names {
        set along [expr {$first + $index * $pitch}]
        switch $edge {
            north { set location [list $along [expr {$die_y - 0.096}]]; set size {0.024 0.192} }
            south { set location [list $along 0.096]; set size {0.024 0.192} }
            east { set location [list [expr {$die_x - 0.096}] $along]; set size {0.192 0.024} }
            west { set location [list 0.096 $along]; set size {0.192 0.024} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}
proc bits {name high} {
    set names {}
    for {set bit 0} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}
set north_pins [concat clk_fab ahb_hresetn ahb_hsel [bits ahb_haddr 17] [bits ahb_htrans 1] ahb_hwrite \
    [bits ahb_hsize 2] ahb_hready [bits ahb_hwdata 31] ahb_hreadyout ahb_hresp [bits ahb_hrdata 31] frame_sync smp_rst_n]
pins_along $north_pins M5 north $centre_x 0.480
pins_along [concat clk_smp scan_en [bits scan_in 31]] M5 south $centre_x 0.960
pins_along [bits scan_out 31] M4 east $centre_y 0.960
# each DAC output beside its stand-in's pin
foreach index {0 1 2 3} {
    set pin [[$block findInst u_dac$index] findITerm dac_out]
    lassign [$pin getAvgXY] found x y
    set edge [expr {$x > $centre_x * $dbu ? "east" : "west"}]
    pins_along [list "dac_out\[$index\]"] M4 $edge [expr {double($y) / $dbu}] 0.480
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0.5 -halo_width_y 0.5

# power grid
source flow/quad/pdn.tcl

# every M9 supply pin of a block or stand-in must lie under the top's M9 straps of its net
set open_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst_box [$inst getBBox]
    set flip_x [expr {[$inst getOrient] in {MY R180}}]
    set flip_y [expr {[$inst getOrient] in {MX R180}}]
    set master_width [[$inst getMaster] getWidth]
    set master_height [[$inst getMaster] getHeight]
    foreach net_name {VDD VSS} {
        set straps {}
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach shape [$wire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
                    lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "M9"} continue
                set left [expr {[$inst_box xMin] + ($flip_x ? $master_width - [$geometry xMax] : [$geometry xMin])}]
                set right [expr {[$inst_box xMin] + ($flip_x ? $master_width - [$geometry xMin] : [$geometry xMax])}]
                set bottom [expr {[$inst_box yMin] + ($flip_y ? $master_height - [$geometry yMax] : [$geometry yMin])}]
                set top [expr {[$inst_box yMin] + ($flip_y ? $master_height - [$geometry yMin] : [$geometry yMax])}]
                set low $bottom
                foreach strap [lsort -integer -index 1 $straps] {
                    lassign $strap x0 y0 x1 y1
                    if {$x0 <= $left && $x1 >= $right && $y0 <= $low && $y1 > $low} {
                        set low $y1
                    }
                }
                if {$low < $top} {
                    lappend open_pins "[$inst getName]/$net_name at $left $bottom"
                }
            }
        }
    }
}
if {[llength $open_pins]} {
    error "[llength $open_pins] M9 supply pins lie off the top's straps, the first [lrange $open_pins 0 2]"
}

write_db $::env(BUILD_DIR)/2_floorplan.odb
