# Wiring check of the layout tool

set wiring_faults [check_wiring]
if {$wiring_faults != 0} {
    error "eco_wiring: $wiring_faults opens, dead ends or rings of wire"
}
puts "eco_wiring: no open, dead end or ring of wire"
