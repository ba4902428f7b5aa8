source [file join [file dirname [info script]] seg_quad.func.sdc]

# The flow repairs against the functional constraints with scan_en free, so that the shift paths
# through the top's scan muxes and lockup latches get hold repair as well.
unset_case_analysis [get_ports scan_en]
# scan_en itself is constant in both signed-off modes and changes only while the tester clock is slow
set_false_path -from [get_ports scan_en]
# The test bus's clk_smp budget reaches the host decoder's clk_fab flops at the head of chain 0 only
# in shift, where one clock times them. Across the two clocks here, the bound would count the
# reference register's latency into the input delay.
set_false_path -from [get_ports {scan_in[*]}] -to [get_clocks clk_fab]
