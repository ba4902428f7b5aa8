# clocks
create_clock -name clk_smp -period 1000 [get_ports clk_smp]
set_clock_uncertainty -setup 30 [get_clocks clk_smp]
set_clock_uncertainty -hold 10 [get_clocks clk_smp]

create_clock -name clk_fab -period 4000 [get_ports clk_fab]
set_clock_uncertainty -setup 30 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]

# scan stays off in this mode, so scan_en holds the scan muxes of the top and the blocks at the functional value
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[*]}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# frame sync from the far sequencer
set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside -max 550 [get_ports frame_sync]
set_input_delay {*}$outside -min 0 [get_ports frame_sync]

# test bus, timed on the sample clock
set scan_budget [expr {0.3 * [get_property [get_clocks clk_smp] period]}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# sample reset
set_input_delay {*}$outside 0 [get_ports smp_rst_n]
# smp_rst_n is asynchronous and enters only the blocks' reset synchronizers, so one sample period bounds it instead of a clock edge
set_max_delay 1000 -ignore_clock_latency -from [get_ports smp_rst_n]
# an asynchronous input has no hold relation, and each synchronizer releases the reset on its own clock
set_false_path -hold -from [get_ports smp_rst_n]

# AHB-Lite interface, ahb_hresetn included
set outside [at_mean_arrival clk_fab]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$outside -max 1200 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1400 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# scan hops into chain 0
# Chain 0 leaves each block on a clk_smp register and enters the next on the clk_fab registers that
# head it there. The hop carries data only in shift, where one tester clock drives both ports, so
# here it keeps the bound of the blocks' own crossings and no hold relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_fab]
