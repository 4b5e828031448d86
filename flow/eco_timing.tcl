# Release 1.5 routed timing of the changed paths

source [file join [file dirname [file normalize [info script]]] report_routed.tcl]

# Report each changed endpoint and new branch at both corners
# The spare flops capture the committed flags, the two read data flops take
# the new select term, and the through points are the flags, the capture
# flops' outputs and the far end of the status select.
set points {
    to spare_c03r01_core0/D
    to spare_c03r01_core1/D
    to {u_cfg.cfg_rdata[26]$_SDFFE_PP0P_/D}
    to {u_cfg.cfg_rdata[27]$_SDFFE_PP0P_/D}
    through spare_c03r01_oai0/A2
    through spare_c03r01_oai1/A2
    through spare_c02r01_oai0/B2
    through spare_c02r01_oai1/B2
    through spare_c02r01_nand0/A
}
foreach {kind name} $points {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "eco_timing: no pin $name"
    }
    foreach corner {slow fast} {
        set setup [lindex [find_timing_paths -$kind $pin -path_delay max -corner $corner] 0]
        set hold [lindex [find_timing_paths -$kind $pin -path_delay min -corner $corner] 0]
        if {$setup eq "" || $hold eq ""} {
            error "eco_timing: no timed path $kind $name at $corner"
        }
        puts [format "eco_timing: %-7s %-36s %s setup %7.1f ps, hold %7.1f ps" $kind $name $corner \
            [sta::time_sta_ui [$setup slack]] [sta::time_sta_ui [$hold slack]]]
    }
}
foreach {kind name} $points {
    report_checks -$kind $name -path_delay max -corner slow -fields {slew cap fanout} -digits 1
    report_checks -$kind $name -path_delay min -corner fast -fields {slew cap fanout} -digits 1
}

# Count slew and capacitance misses at the slow corner
# The change stretches existing nets, so their drivers are checked too.
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "eco_timing: $slew_misses slew and $cap_misses capacitance misses"
if {$slew_misses > 0 || $cap_misses > 0} {
    report_check_types -max_slew -max_capacitance -violators
}
