# Pose solver loop timing

# Read the slow LVT libraries and the unit netlist
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design eider_pose_solver
read_sdc $::env(SDC_FILE)

# Report the worst accumulate loop, operand register to sum
set operands [get_cells -hierarchical *operand*]
set totals [get_cells -hierarchical *total*]
puts "pose: [llength $operands] operand and [llength $totals] sum registers"
report_checks -from $operands -to $totals -path_delay max -format full -digits 1

# Report the worst path of the unit
report_checks -path_delay max -format full -digits 1
report_worst_slack -max -digits 1
