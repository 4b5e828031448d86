# Labeler alone, for the unit synthesis

# Clock the core at SS, with the block's setup margin
create_clock -name clk_core -period 909 [get_ports clk]
set_clock_uncertainty -setup 27.3 [get_clocks clk_core]

# Take the run stream from the front end, the label from a register and the
# rest decoded from the line buffer output late in the cycle
set_input_delay 150 -clock clk_core [get_ports run_label*]
set_input_delay 580 -clock clk_core [get_ports {run_valid run_kind* run_x* run_y* run_sw* run_taint run_flags*}]
set_output_delay 350 -clock clk_core [get_ports run_ready]

# Time the registered outputs to the front end, the stereo unit and the status unit
set_input_delay 150 -clock clk_core [get_ports {reset scan_en}]
set_input_delay 300 -clock clk_core [get_ports blob_ready]
set_output_delay 150 -clock clk_core [get_ports {lbl_* ev_*}]
set_output_delay 150 -clock clk_core [get_ports -filter "direction == output" {blob_*}]
