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
# the hold margin of the earlier repairs does not always cover.
repair_routed_timing -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)]
