# Front end and labeler of one camera, for the unit synthesis

# Clock the core at SS, with the block's setup margin
create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 27.3 [get_clocks clk_core]

# Clock the pixels asynchronously to the core
create_clock -name clk_isp -period 5000 [get_ports clk_isp]
set_clock_uncertainty -setup 150 [get_clocks clk_isp]

# Budget the pixel feed as at the block's ports
set_input_delay 2000 -clock clk_isp [get_ports {pix_tdata* pix_tvalid pix_tuser pix_tlast}]
set_output_delay 2000 -clock clk_isp [get_ports pix_tready]

# Take the threshold handshake and the resets from registers of their own domains
set_input_delay 150 -clock clk_isp [get_ports {thr_ack thr_data* isp_reset}]
set_output_delay 150 -clock clk_isp [get_ports thr_req]
set_input_delay 150 -clock clk_core [get_ports {core_reset scan_en frame_height* blob_ready}]

# Time the blob stream and event pulses to registers of the stereo and status units
set_output_delay 150 -clock clk_core [get_ports -filter "direction == output" {blob_* ev_*}]

# Leave the run stream untimed at the ports, where only the bench watches it
set_false_path -to [get_ports -filter "direction == output" {run_*}]

# Bound the crossings between the two clocks: Gray pointers and the qualified entry read
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_isp] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_isp]
set_false_path -hold -from [get_clocks clk_isp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_isp]
