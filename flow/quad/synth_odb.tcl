source flow/quad/kit.tcl
suppress_message ORD 2011
read_quad_lefs
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design seg_quad
write_db $::env(BUILD_DIR)/1_synth.odb
