source flow/kit.tcl
suppress_message ORD 2011
read_lefs
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN)

set cells 0
set area 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "synthesized: %d cells, %.0f um2 with macros" $cells [expr {$area / $dbu / $dbu}]]
write_db $::env(BUILD_DIR)/1_synth.odb
