# CLOCKS
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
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
# Reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

# Scan shift off. The flow's own SDC sets SCAN_EN_FREE to time the shift paths.
if {![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival cfg_clk]

# Detections, readout aggregator across the die
set detection_inputs [get_ports {det_valid det_data[*]}]
set_input_delay {*}$core_clock -max 5.5 $detection_inputs
set_input_delay {*}$core_clock -min 0.0 $detection_inputs
set_output_delay {*}$core_clock -max 5.5 [get_ports det_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports det_ready]

# Frame geometry, navigation block adjacent
set geometry_inputs [get_ports {geo_valid geo_data[*]}]
set_input_delay {*}$core_clock -max 3.4 $geometry_inputs
set_input_delay {*}$core_clock -min 0.0 $geometry_inputs
set_output_delay {*}$core_clock -max 3.4 [get_ports geo_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports geo_ready]

# Voxels out
set_input_delay {*}$core_clock -max 3.8 [get_ports vox_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports vox_ready]
set voxel_outputs [get_ports {vox_valid vox_data[*]}]
set_output_delay {*}$core_clock -max 3.8 $voxel_outputs
set_output_delay {*}$core_clock -min 0.0 $voxel_outputs

# Register port on cfg_clk
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$register_clock -max 10.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 10.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# Resets, scan controls and chains at half of their own clock. Chain 7 runs on
# cfg_clk, the other seven on clk.
set core_controls [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 4.255 $core_controls
set_input_delay {*}$core_clock -min 0.0 $core_controls
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 4.255 $core_chain_outputs
set_output_delay {*}$core_clock -min 0.0 $core_chain_outputs
set register_controls [get_ports {cfg_rst_n scan_in[7]}]
set_input_delay {*}$register_clock -max 10.0 $register_controls
set_input_delay {*}$register_clock -min 0.0 $register_controls
set_output_delay {*}$register_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {scan_out[7]}]

# CROSSINGS
# The register bridge is the only crossing between clk and cfg_clk. Each path
# is bounded to one clk period, less than the two synchronizer cycles that pass
# before the far side uses it. Hold is not checked on these paths, since the
# two clocks have no fixed phase.

# Request into its clk-side synchronizer
set request_sync [get_pins {u_cfg_bridge*u_request_sync*stage1*/D}]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks cfg_clk] -to $request_sync
set_false_path -hold -from [get_clocks cfg_clk] -to $request_sync

# Address, write enable and write data, held while the synchronized request is
# high. Synthesis names these holders after the bridge's access outputs.
set held_request [get_pins {u_cfg_bridge*access_write*/CLK u_cfg_bridge*access_addr*/CLK u_cfg_bridge*access_wdata*/CLK}]
set_max_delay 8.51 -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# Acknowledge into its cfg_clk-side synchronizer
set acknowledge_sync [get_pins {u_cfg_bridge*u_acknowledge_sync*stage1*/D}]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Read data, held while the synchronized acknowledge is high
set held_read_data [get_pins {u_cfg_bridge*rdata_hold*/CLK}]
set_max_delay 8.51 -ignore_clock_latency -from $held_read_data -to [get_clocks cfg_clk]
set_false_path -hold -from $held_read_data -to [get_clocks cfg_clk]

# RESETS
# Both resets are asserted asynchronously and released through vox_reset_sync
# in their own domain, so only the synchronizers see the pins. The pin is
# bounded to one period of its clock, half of which its input delay takes, and
# has no removal check.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk]

# Core reset, released in the cfg_clk domain as well for the register acknowledge
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks cfg_clk]

# Configuration reset, released in the cfg_clk domain
set_max_delay 20.0 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_clocks cfg_clk]
