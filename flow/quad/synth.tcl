yosys -import

set build $::env(BUILD_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set first_tag [string map {VT ""} [lindex $::env(VT_LIST) 0]]

# slow corner liberty, the blocks and stand-ins as black boxes
set cell_libs {}
foreach vt $::env(VT_LIST) {
    lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend cell_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set macro_libs [list $::env(BLOCK_VIEWS)/seg_channel_ss.lib $::env(DAC_VIEWS)/seg_dac_retime_ss.lib]
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set lib_args {}
foreach lib $cell_libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $pattern
}

# elaborate
read_slang -D SYNTHESIS --top seg_quad --ignore-assertions \
    --blackboxed-module seg_channel --blackboxed-module seg_dac_retime {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top seg_quad

# generic synthesis; the lockup latches map to DLLx1
synth -top seg_quad -flatten
yosys rename -wire -suffix _reg {t:$_*DFF*}
yosys rename -wire -suffix _latch {t:$_DLATCH*}
opt -purge
techmap -map $::env(PLATFORM_DIR)/yoSys/cells_latch_${first_tag}.v
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_[lindex $::env(VT_LIST) 0]_SS_nldm_220123.lib {*}$dont_use_args
opt
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -D 1000
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_tag H -locell TIELOx1_ASAP7_75t_$first_tag L
insbuf -buf BUFx2_ASAP7_75t_$first_tag A Y

tee -o $build/reports/1_synth_check.txt check
tee -o $build/reports/1_synth_stat.txt stat {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
