# Eider-RTT clock tree preparation

# Take the SRAM clock gates off the clock nets
# The tree builder would put every SRAM gate on one tree of its own, clocked
# well before the flops around it. Each gate drives its macro's clock pin
# directly and is hung on the register tree after it is built.
set ::eider_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set gate [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$gate eq "NULL" || ![regexp {^ICG} [[[$gate getInst] getMaster] getName]]} {
        error "cts_prepare: the clock pin of [$inst getName] is not driven by a clock gate"
    }
    set gate [$gate getInst]
    set pin [$gate findITerm CLK]
    lappend ::eider_sram_clocks [list [$inst getName] [$gate getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "cts_prepare: took [llength $::eider_sram_clocks] SRAM clock gates off their nets"
