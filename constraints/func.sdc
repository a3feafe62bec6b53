# CLOCKS
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Clocks are ideal until the flow or sign-off sets clock_tree_built after the tree is built.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: the scan path is never selected and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers drive the flops, not the reset ports.
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports pix_tready]
set_load 0.020 [get_ports {det_tdata[*] det_tvalid}]
set_load 0.020 [get_ports {ring_out_data[*] ring_out_valid}]
set_load 0.010 [get_ports {scan_out[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# pixel stream, west edge
set pixel_inputs [get_ports {pix_tdata[*] pix_tuser[*] pix_tlast pix_tvalid}]
set_input_delay {*}$core_edge -max 4.0 $pixel_inputs
set_input_delay {*}$core_edge -min 0.0 $pixel_inputs
set_output_delay {*}$core_edge -max 4.0 [get_ports pix_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports pix_tready]

# detection stream, east edge
set_input_delay {*}$core_edge -max 5.0 [get_ports det_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports det_tready]
set detection_outputs [get_ports {det_tdata[*] det_tvalid}]
set_output_delay {*}$core_edge -max 5.0 $detection_outputs
set_output_delay {*}$core_edge -min 0.0 $detection_outputs

# register ring, north edge
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_edge -max 20.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_edge -max 20.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# scan chains, idle in this mode: half of each chain's clock period
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 5.0 $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 5.0 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_edge -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# rst_n is asynchronous to clk and reaches only its synchronizer here. The bound of one core period keeps the
# port-to-synchronizer wire short, and the synchronizer rules out hold.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous to ring_clk and likewise reaches only its synchronizer. The bound of one ring period
# keeps that wire short, and the synchronizer rules out hold.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# Every path between the asynchronous clocks passes a two-flop synchronizer or is held data qualified by one.
# Bounding them to one core period (the faster clock) keeps the skew between Gray-coded fill level bits, and
# between held data and its request, below one cycle of either clock. Hold has no meaning between the clocks.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound holds from the ring stop into the core, for the request, enable and held table word.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
