# Block netlists

read_db $::env(ODB_FILE)

# Write the logic netlist
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
puts "handoff_netlist: wrote $::env(NETLIST_FILE)"

# Write the netlist with supplies
# It keeps the taps, fill and decaps, so that LVS of the chip sees every
# cell of the layout.
write_verilog -include_pwr_gnd $::env(POWER_NETLIST_FILE)
puts "handoff_netlist: wrote $::env(POWER_NETLIST_FILE)"
