# Netlist of a saved layout for the scan checks

if {![info exists ::env(ODB_FILE)] || ![info exists ::env(NETLIST_FILE)]} {
    puts "scan_netlist: ODB_FILE and NETLIST_FILE must be set"
    exit 1
}
if {[catch {read_db $::env(ODB_FILE)} message]} {
    puts "scan_netlist: cannot read $::env(ODB_FILE): $message"
    exit 1
}

# Keep every port, scan outputs included, and drop the cells without logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
puts "scan_netlist: wrote $::env(NETLIST_FILE)"
