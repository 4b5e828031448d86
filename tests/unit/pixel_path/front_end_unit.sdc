# Front end alone, for the unit synthesis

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
set_input_delay 150 -clock clk_core [get_ports {core_reset scan_en frame_height* lbl_*}]

# Split the cycle of the run stream with the labeler
# A LINK label leaves a register and starts the labeler's alias lookup, so it
# may take most of the cycle there. The valid and the fields of other beats
# are decoded from the line buffer output and leave about 200 ps for the
# labeler, whose ready returns about 300 ps into the cycle.
set_output_delay 200 -clock clk_core [get_ports -filter "direction == output" {run_* ev_*}]
set_output_delay 500 -clock clk_core [get_ports run_label*]
set_input_delay 300 -clock clk_core [get_ports run_ready]

# Bound the crossings between the two clocks: Gray pointers and the qualified entry read
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_isp] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_isp]
set_false_path -hold -from [get_clocks clk_isp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_isp]
