# Write a saved layout's netlist without physical cells

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [glob $platform/lef/fakeram*.lef] {
    read_lef $lef
}
read_db $::env(ODB_FILE)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)
puts "write_netlist: wrote $::env(NETLIST_FILE)"
