# Write a saved layout's netlist without physical cells

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [glob $platform/lef/fakeram*.lef] {
    read_lef $lef
}
read_db $::env(ODB_FILE)

# Drop the scan outputs
# The reference has them tied low, so both sides leave them out of the
# comparison, which holds scan_en at 0.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
puts "write_netlist: dropped $removed scan outputs"

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
puts "write_netlist: wrote $::env(NETLIST_FILE)"
