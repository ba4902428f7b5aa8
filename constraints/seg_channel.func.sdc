# clocks
create_clock -name clk_smp -period 1000 [get_ports clk_smp]
set_clock_uncertainty -setup 30 [get_clocks clk_smp]
set_clock_uncertainty -hold 10 [get_clocks clk_smp]

create_clock -name clk_fab -period 4000 [get_ports clk_fab]
set_clock_uncertainty -setup 30 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]

# scan stays off in this mode, so scan_en holds the scan muxes and clock-gate test enables at the functional value
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram macros have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

source /opt/signoff/sdc.tcl

# sample clock interface
set outside [at_mean_arrival clk_smp]
set_output_delay {*}$outside -max 350 [get_ports {dac_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dac_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports dac_marker]
set_output_delay {*}$outside -min 0 [get_ports dac_marker]
set_input_delay {*}$outside -max 550 [get_ports frame_sync]
set_input_delay {*}$outside -min 0 [get_ports frame_sync]

# test bus, timed on the sample clock
set scan_budget [expr {0.4 * [get_property [get_clocks clk_smp] period]}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# sample reset
set_input_delay {*}$outside 0 [get_ports smp_rst_n]
# smp_rst_n is asynchronous and enters only the reset synchronizers, so one sample period bounds it instead of a clock edge
set_max_delay 1000 -ignore_clock_latency -from [get_ports smp_rst_n]
# an asynchronous input has no hold relation, and each synchronizer releases the reset on its own clock
set_false_path -hold -from [get_ports smp_rst_n]

# AHB-Lite interface, ahb_hresetn included
set outside [at_mean_arrival clk_fab]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$outside -max 1600 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1800 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# crossings between the sample and fabric clocks
# sample to fabric passes only through the synchronized handshake and its qualified buses, so one sample period bounds it
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_fab]
# the clocks are asynchronous, so no hold relation exists from sample to fabric
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_fab]
# fabric to sample passes only through the handshake synchronizers and the held request buses, so one sample period bounds it
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_smp]
# the clocks are asynchronous, so no hold relation exists from fabric to sample
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_smp]
