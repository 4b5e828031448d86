# Solve step alone, for the unit synthesis

# Core clock at SS, with the block's setup margin
# STEP_PERIOD gives a shorter clock to see how deep each stage really is.
set step_period 909
if {[info exists ::env(STEP_PERIOD)]} {
    set step_period $::env(STEP_PERIOD)
}
create_clock -name clk_core -period $step_period [get_ports clk]
set_clock_uncertainty -setup 27.3 [get_clocks clk_core]

# Sums, pose and controls come from registers of the pose solver
set step_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 150 -clock clk_core $step_inputs

# Outputs go to the solver's pose registers
set_output_delay 150 -clock clk_core [all_outputs]
