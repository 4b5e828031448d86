# Pose solver alone, for trial synthesis

# Core clock
# The solver alone is synthesized to size the lanes, so only its clock is
# timed, at the block's period and setup margin.
create_clock -name clk_core -period 909 [get_ports clk]
set_clock_uncertainty -setup 27.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
