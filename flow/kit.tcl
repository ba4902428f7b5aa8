set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

proc read_lefs {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(VT_LIST) {
        set tag [string map {VT ""} $vt]
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $::env(MACROS) {
        read_lef $platform/lef/$macro.lef
    }
}

# ss for setup, ff for hold, and the macros' typical view at every corner
proc read_corners {{corners {ss ff}}} {
    global lib_dir
    suppress_message STA 1212
    define_corners {*}$corners
    foreach corner $corners {
        set suffix [string toupper $corner]
        foreach vt $::env(VT_LIST) {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
        }
        foreach macro $::env(MACROS) {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
    }
}

proc kit_settings {} {
    global platform
    foreach pattern $::env(DONT_USE_CELLS) {
        set_dont_use [get_lib_cells */$pattern]
    }
    source $platform/setRC.tcl
    # the platform gives clock wires 51 ohm/um, while M5, in the middle of the clock layers, has 19
    set_wire_rc -clock -layer M5
    # the platform leaves M8 and M9 without resistance, which stops power analysis
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_thread_count $::env(THREADS)
}
