set form [expr {[info exists ::env(NOTCH_FORM)] ? $::env(NOTCH_FORM) : "released"}]
set orient [expr {[info exists ::env(NOTCH_ORIENT)] ? $::env(NOTCH_ORIENT) : "R0"}]
set out [expr {$orient eq "R0" ? "build/notch/$form" : "build/notch/${form}_$orient"}]
file mkdir $out
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_tech $platform/lef/asap7_tech_1x_201209.lef
set block_lef build/seg_channel_c0/views/seg_channel.lef
set dac_lef build/notch/dac/seg_dac_retime.lef

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# the L as an overlap shape
set overlap_rects "    LAYER OVERLAP ;\n     RECT 0 0 215.136 88.02 ;\n     RECT 0 88.02 143.424 176.04 ;\n"
set overlap_polygon "    LAYER OVERLAP ;\n     POLYGON 0 0 215.136 0 215.136 88.02 143.424 88.02 143.424 176.04 0 176.04 ;\n"
set overlap_layer "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n"
set lef_head "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS 1000 ;\nEND UNITS\n\n"

# technology and abstract of each form
switch $form {
  released {
    set tech_lefs [list $kit_tech]
  }
  overlap_lef {
    write_file $out/overlap.lef "$lef_head$overlap_layer\nEND LIBRARY\n"
    set tech_lefs [list $kit_tech $out/overlap.lef]
    set shape $overlap_rects
  }
  overlap - polygon {
    # the kit ships its overlap layer commented out, so a technology file with it enabled is written into the build
    set tech_text [read_file $kit_tech]
    if {[regsub {#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP\n} $tech_text $overlap_layer tech_text] != 1} {
      error "no commented overlap layer in $kit_tech"
    }
    write_file $out/tech_overlap.lef $tech_text
    set tech_lefs [list $out/tech_overlap.lef]
    set shape [expr {$form eq "polygon" ? $overlap_polygon : $overlap_rects}]
  }
  default {
    error "unknown NOTCH_FORM $form"
  }
}
if {$form ne "released"} {
  set abstract [read_file $block_lef]
  if {[regsub {\n  OBS\n} $abstract "\n  OBS\n$shape" abstract] != 1} {
    error "no OBS in $block_lef"
  }
  write_file $out/seg_channel.lef $abstract
  set block_lef $out/seg_channel.lef
}

# libraries and netlist
foreach lef $tech_lefs {
  read_lef $lef
}
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $block_lef
read_lef $dac_lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty build/seg_channel_c0/views/seg_channel_ss.lib
read_liberty build/notch/dac/seg_dac_retime_ss.lib
read_verilog tests/cases/notch/notch_case.v
link_design notch_case

# block bounding box and a 10 um margin, on the track and row grid
set margin_x 10.368
set margin_y 10.800
set block_width 215.136
set block_height 176.040
set die_width [expr {$block_width + 2 * $margin_x}]
set die_height [expr {$block_height + 2 * $margin_y}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# both macros fixed where the floorplan puts them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch_x 143.424
set notch_y 88.020
set halo 1.0
set dac_width 69.712
set dac_height 86.020
set dac_x [expr {$margin_x + $notch_x + $halo}]
set dac_y [expr {$margin_y + $notch_y + $halo}]
if {$orient in {MY R180}} {
  set dac_x [expr {$margin_x + $block_width - $notch_x - $halo - $dac_width}]
}
if {$orient in {MX R180}} {
  set dac_y [expr {$margin_y + $block_height - $notch_y - $halo - $dac_height}]
}
set channel [$block findInst u_ch0]
$channel setOrient $orient
$channel setLocation [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}]
$channel setPlacementStatus FIRM
set dac [$block findInst u_dac0]
$dac setOrient $orient
$dac setLocation [expr {round($dac_x * $dbu)}] [expr {round($dac_y * $dbu)}]
$dac setPlacementStatus FIRM
place_pins -hor_layers M4 -ver_layers M5

proc report_insts {step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts [format "%s: %s %s %s %s %.3f %.3f %.3f %.3f" $step [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [$inst getPlacementStatus] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

proc probe_placement {step} {
  report_insts $step
  if {[catch {check_placement -verbose} result]} {
    puts "$step: check_placement failed: $result"
  } else {
    puts "$step: check_placement clean"
  }
}

# global placement reports the fixed area that it takes for the macros, and with two cells it may diverge
catch {global_placement -skip_io -density 0.6} result
puts "global_placement: $result"

# buffers below the block's clock pin and beside the stand-in's, then legalized
place_inst -name u_clk_block -location [list [expr {$margin_x + 84.0}] 4.0]
place_inst -name u_clk_dac -location [list [expr {$die_width - 4.0}] [expr {$dac_y + 1.0}]]
detailed_placement
probe_placement placed

# stand-in moved 2 um into the L
$dac setPlacementStatus PLACED
$dac setLocation [expr {round(($dac_x - 2.0) * $dbu)}] [expr {round($dac_y * $dbu)}]
probe_placement dac_moved
$dac setLocation [expr {round($dac_x * $dbu)}] [expr {round($dac_y * $dbu)}]
$dac setPlacementStatus FIRM

# a buffer in the notch's west halo, inside the bounding box but off the L
set buffer [$block findInst u_clk_dac]
set halo_x [expr {$orient in {MY R180} ? $margin_x + $block_width - $notch_x - 0.540 : $margin_x + $notch_x + 0.162}]
set halo_y [expr {$margin_y + $block_height / 2 + ($orient in {MX R180} ? -30.24 : 30.24)}]
$buffer setLocation [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
$buffer setPlacementStatus PLACED
probe_placement halo
detailed_placement
probe_placement halo_legalized

write_db $out/notch_case.odb
write_def $out/notch_case.def
