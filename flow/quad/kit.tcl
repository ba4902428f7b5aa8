source flow/kit.tcl

set block_views $::env(BLOCK_VIEWS)
set dac_views $::env(DAC_VIEWS)

proc read_quad_lefs {} {
    global block_views dac_views
    read_lefs
    read_lef $block_views/seg_channel.lef
    read_lef $dac_views/seg_dac_retime.lef
}

# the blocks' and stand-ins' own view at each corner
proc read_quad_corners {{corners {ss ff}}} {
    global block_views dac_views
    read_corners $corners
    foreach corner $corners {
        read_liberty -corner $corner $block_views/seg_channel_$corner.lib
        read_liberty -corner $corner $dac_views/seg_dac_retime_$corner.lib
    }
}
