yosys -import

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set first_vt [lindex $::env(VT_LIST) 0]
set first_tag [string map {VT ""} $first_vt]

# slow corner liberty
set cell_libs {}
foreach vt $::env(VT_LIST) {
    lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend cell_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_${first_vt}_SS_nldm_220123.lib
set macro_libs {}
set macro_args {}
foreach macro $::env(MACROS) {
    lappend macro_libs $lib_dir/$macro.lib
    lappend macro_args -liberty $lib_dir/$macro.lib
}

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
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions]
foreach macro $::env(MACROS) {
    lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Unpacked register arrays are mapped to flops here, word by word, and kept. Left to synth,
# the memory passes widen them into one word, so the flops lose their RTL names, and the
# keep of the RTL's register copies (such as the jitter delay for each half lane group) is lost.
yosys proc
opt_clean
memory_collect
memory_map
setattr -set keep 1 {c:$memory*}

# generic synthesis
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -noabc -extra-map $kogge_stone
# registers take the names of the signals they drive, so that reports name their unit
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge
techmap -map $::env(PLATFORM_DIR)/yoSys/cells_latch_${first_tag}.v

# flops in the first Vt, without DFFHQx4, which has no scan twin
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# gates against the sample clock period
set sdc [open $::env(SDC_FILE)]
regexp {create_clock -name clk_smp -period ([0-9.]+)} [read $sdc] -> period
close $sdc
set constr $build/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$first_tag"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constr -D $period

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_tag H -locell TIELOx1_ASAP7_75t_$first_tag L
insbuf -buf BUFx2_ASAP7_75t_$first_tag A Y

tee -o $build/reports/1_synth_check.txt check
tee -o $build/reports/1_synth_stat.txt stat {*}$lib_args {*}$macro_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
