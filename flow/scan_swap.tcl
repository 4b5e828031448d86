# Eider-RTT scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the shift enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: scan_en drives no net"
}

# Swap every flop for its scan twin
# The reset synchronizer stages stay plain, so that no chain passes through
# a synchronizer. SDFH has only QN, like DFFHQN, so the chains invert. Until
# the chains are stitched, SI is tied to the flop's own QN, which costs no
# cell and no wire. The twin has two more pins, so it replaces the flop as a
# new instance that takes over the flop's name and nets.
set flops {}
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match "u_rst_*" [$inst getName]]} {
        incr kept
    } else {
        lappend flops $inst
    }
}
foreach flop $flops {
    set name [$flop getName]
    set master [[$flop getMaster] getName]
    regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} $master -> edge drive flavor
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavor}"]
    if {$twin eq "NULL"} {
        error "scan_swap: $master of $name has no scan twin"
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
}
puts "scan_swap: swapped [llength $flops] flops, kept $kept synchronizer stages"

# Check that no other flop is left without a twin
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master] && ![string match "u_rst_*" [$inst getName]]} {
        error "scan_swap: [$inst getName] ($master) has no scan twin"
    }
}
