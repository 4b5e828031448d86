# Eider-RTT routed timing repair

# Keep the hold margin at the macro inputs
# The constraints saved after the tree carry it already. Set it again, so
# that the repair keeps it whatever constraints the stage has read.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macro_clock_pins [get_pins [$inst getName]/clk]
    set gate [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$gate ne "NULL" && [regexp {^ICG} [[[$gate getInst] getMaster] getName]]} {
        lappend macro_clock_pins [get_pins [[$gate getInst] getName]/CLK]
    }
}
set macro_uncertainty [expr {8.0 + $::env(EIDER_MACRO_HOLD_MARGIN)}]
set_clock_uncertainty -hold $macro_uncertainty $macro_clock_pins
puts [format "route_repair: hold uncertainty %.1f ps at %d macro and macro gate clock pins" $macro_uncertainty [llength $macro_clock_pins]]

# Repair on extracted parasitics
# Global routing estimates miss some short hold paths by about 10 ps, which
# the hold margin of the earlier repairs does not always cover. Only ends
# that miss the margin are mended: padding the ends that meet it narrowly
# put 291 delay cells, HB1xp67 and HB2xp67 among them, on paths that met
# the 5 ps margin and took 8 ps of setup slack from a macro input.
repair_routed_timing -hold_margin 5 -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $::env(RCX_RULES)]
