# clocks
# both clock ports are driven from one tester channel during shift
create_clock -name clk_scan -period 10000 [get_ports {clk_smp clk_fab}]
set_clock_uncertainty -setup 30 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# scan_en is held asserted for the whole shift, so the chains are the only paths timed through the scan muxes
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[*]}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# every port on the tester clock
set outside [at_mean_arrival clk_scan]
set port_budget [expr {0.3 * [get_property [get_clocks clk_scan] period]}]
set data_inputs [get_ports {scan_en scan_in[*] frame_sync ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set data_outputs [get_ports {scan_out[*] ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# sample reset
set_input_delay {*}$outside 0 [get_ports smp_rst_n]
# smp_rst_n stays asynchronous in shift and enters only the blocks' reset synchronizers, so it keeps the bound of the functional mode
set_max_delay 1000 -ignore_clock_latency -from [get_ports smp_rst_n]
# an asynchronous input has no hold relation, and each synchronizer releases the reset on its own clock
set_false_path -hold -from [get_ports smp_rst_n]
