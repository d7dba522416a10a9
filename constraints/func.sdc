# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en is held low in functional operation, so the scan multiplexers and clock gate test pins are static.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the register file and the sensor have one set of figures for every corner, so their own arcs are derated by 10%.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */thermal_sensor}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# request links
set request_inputs [get_ports {req_valid* req_msg*}]
set_input_delay {*}$clk_outside -max 600 $request_inputs
set_input_delay {*}$clk_outside -min 0 $request_inputs
set_output_delay {*}$clk_outside -max 600 [get_ports req_ready*]
set_output_delay {*}$clk_outside -min 0 [get_ports req_ready*]

# grant links
set_output_delay {*}$clk_outside -max 560 [get_ports gnt_link*]
set_output_delay {*}$clk_outside -min 0 [get_ports gnt_link*]

# crossbar setting
set_output_delay {*}$clk_outside -max 420 [get_ports xbar_setting*]
set_output_delay {*}$clk_outside -min 0 [get_ports xbar_setting*]

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 4000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 4000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# scan ports
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max 600 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_input_delay {*}$reg_outside -max 600 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$clk_outside -max 600 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_output_delay {*}$reg_outside -max 600 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[8]}]

# resets
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]
# both resets are asserted asynchronously and reach only the reset synchronizers, so one clk period bounds them.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# removal is not checked, because each synchronizer releases its reset on its own clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# reg_clk to clk
# these paths end in the request sync_cell or carry host fields held stable while the request level is high,
# so one clk period bounds them.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# the clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# clk to reg_clk
# these paths end in the done sync_cell or carry read data held stable while the done level is high,
# so one clk period bounds them.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# the clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
