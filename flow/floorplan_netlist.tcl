# Eider-RTT floorplan netlist changes

set flow_dir [file dirname [file normalize [info script]]]

# Swap the flops for their scan twins
source [file join $flow_dir scan_swap.tcl]

# Add the spare cell groups
source [file join $flow_dir spare_cells.tcl]
