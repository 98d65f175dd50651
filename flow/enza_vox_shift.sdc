# CLOCKS
# Scan shift at 25 MHz on both clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CASE ANALYSIS
# Shift, with the reset pins driving the flops past their synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
# Every port takes 10 ns, a quarter of the shift period, in and out. Chain 7,
# the register port and its reset run on cfg_clk, the rest on clk.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival cfg_clk]

set register_inputs [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[7]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[7]}]
set_input_delay {*}$register_clock -max 10.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 10.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

set core_inputs [get_ports {rst_n scan_en test_mode det_valid det_data[*] geo_valid geo_data[*] vox_ready
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {det_ready geo_ready vox_valid vox_data[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# CROSSINGS
# The register bridge's crossings between clk and cfg_clk carry no data in
# shift, since scan_en holds every flop on its scan input. They keep the bound
# of one period and, as in func, no hold check, because the tester does not
# fix the phase of the two clocks.

# Request into its clk-side synchronizer
set request_sync [get_pins {u_cfg_bridge*u_request_sync*stage1*/D}]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to $request_sync
set_false_path -hold -from [get_clocks cfg_clk] -to $request_sync

# Address, write enable and write data held for the request
set held_request [get_pins {u_cfg_bridge*access_write*/CLK u_cfg_bridge*access_addr*/CLK u_cfg_bridge*access_wdata*/CLK}]
set_max_delay 40.0 -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# Acknowledge into its cfg_clk-side synchronizer
set acknowledge_sync [get_pins {u_cfg_bridge*u_acknowledge_sync*stage1*/D}]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Read data held for the acknowledge
set held_read_data [get_pins {u_cfg_bridge*rdata_hold*/CLK}]
set_max_delay 40.0 -ignore_clock_latency -from $held_read_data -to [get_clocks cfg_clk]
set_false_path -hold -from $held_read_data -to [get_clocks cfg_clk]

# RESETS
# With test_mode high the reset pins reach every flop directly. The tester holds
# them steady through shift, so each pin is bounded to one shift period and has
# no removal check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk]

# Core reset, also to the register acknowledge on cfg_clk
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks cfg_clk]

# Configuration reset, straight to the cfg_clk flops
set_max_delay 40.0 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_clocks cfg_clk]
