# Pose solver alone, for the unit synthesis

# Core clock at SS, with the block's setup margin
# POSE_PERIOD gives a shorter clock to see how deep each stage really is,
# because the synthesis spends any spare time on area.
set pose_period 909
if {[info exists ::env(POSE_PERIOD)]} {
    set pose_period $::env(POSE_PERIOD)
}
create_clock -name clk_core -period $pose_period [get_ports clk]
set_clock_uncertainty -setup 27.3 [get_clocks clk_core]

# Match stream, sequencing inputs and configuration from neighbouring registers
set pose_inputs [delete_from_list [all_inputs] [get_ports {clk rd_data*}]]
set_input_delay 150 -clock clk_core $pose_inputs

# List data arrive from the macro through the indexer's bank select
set_input_delay 350 -clock clk_core [get_ports rd_data*]

# Outputs go to registers in the indexer, the result sender and the status unit
set_output_delay 150 -clock clk_core [all_outputs]
