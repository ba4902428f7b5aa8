source [file join [file dirname [info script]] seg_channel.func.sdc]

# The flow repairs against the functional constraints with scan_en free, so that the shift paths
# through the scan flops, clock gates and sram wrappers get hold repair as well.
unset_case_analysis [get_ports scan_en]
# scan_en itself is constant in both signed-off modes and changes only while the tester clock is slow,
# so its own paths to the scan enables are not timed against the sample clock
set_false_path -from [get_ports scan_en]

# In scan shift one tester clock drives both clock pins, so the flow also repairs hold on the
# crossings between the two domains, which the functional mode leaves without a hold relation.
unset_path_exceptions -hold -from [get_clocks clk_smp] -to [get_clocks clk_fab]
unset_path_exceptions -hold -from [get_clocks clk_fab] -to [get_clocks clk_smp]
