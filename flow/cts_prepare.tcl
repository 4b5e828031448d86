# Eider-RTT clock tree preparation

# Take the SRAM clock pins off the clock nets
# The tree builder would put every SRAM on one macro tree, clocked well
# before the flops around it. They are hung on the register tree after it
# is built.
set ::eider_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend ::eider_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "cts_prepare: took [llength $::eider_sram_clocks] SRAM clock pins off their nets"
