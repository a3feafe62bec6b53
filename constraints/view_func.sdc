# CLOCKS
# Clocks are defined on the block's own clock pins and propagated through its tree.
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

set_propagated_clock [all_clocks]

# MODE
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
# No input gets a driving cell: write_timing_model would count its delay into every arc, and the chip's own driver
# adds it again. The views are written over a range of input edges that the view flow derives from the chip's
# drivers, sg13g2_buf_4 as the specification plans, at each corner.
set_load 0.010 [get_ports pix_tready]
set_load 0.020 [get_ports {det_tdata[*] det_tvalid}]
set_load 0.020 [get_ports {ring_out_data[*] ring_out_valid}]
set_load 0.010 [get_ports {scan_out[*]}]

# PORT BUDGETS
# The delays are the specification's, counted from the clock edge at the block's registers, as sign-off timed them.
# They assume that the chip's tree reaches each clock pin of the block ahead of the chip's own registers by the
# block's insertion delay, which the Liberty views give as the clock tree path of that pin.

# pixel stream, west edge
set pixel_inputs [get_ports {pix_tdata[*] pix_tuser[*] pix_tlast pix_tvalid}]
set_input_delay -clock clk -max 4.0 $pixel_inputs
set_input_delay -clock clk -min 0.0 $pixel_inputs
set_output_delay -clock clk -max 4.0 [get_ports pix_tready]
set_output_delay -clock clk -min 0.0 [get_ports pix_tready]

# detection stream, east edge
set_input_delay -clock clk -max 5.0 [get_ports det_tready]
set_input_delay -clock clk -min 0.0 [get_ports det_tready]
set detection_outputs [get_ports {det_tdata[*] det_tvalid}]
set_output_delay -clock clk -max 5.0 $detection_outputs
set_output_delay -clock clk -min 0.0 $detection_outputs

# register ring, north edge
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay -clock ring_clk -max 20.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay -clock ring_clk -max 20.0 $ring_outputs
set_output_delay -clock ring_clk -min 0.0 $ring_outputs

# scan chains, idle in this mode: half of each chain's clock period
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk -max 5.0 $core_scan_inputs
set_input_delay -clock clk -min 0.0 $core_scan_inputs
set_output_delay -clock clk -max 5.0 $core_scan_outputs
set_output_delay -clock clk -min 0.0 $core_scan_outputs
set_input_delay -clock ring_clk -max 20.0 [get_ports {scan_in[7]}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {scan_in[7]}]
set_output_delay -clock ring_clk -max 20.0 [get_ports {scan_out[7]}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Both resets are asynchronous and pass synchronizers inside the block, which assert and release them at clock edges.
# Their bounds keep the wire from the pin to the synchronizer short, and the synchronizers rule out hold.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# Every path between the asynchronous clocks passes a synchronizer or is held data qualified by one, bounded to one
# core period. Hold has no meaning between the clocks.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
