# Release 1.5 layout from the spliced DEF

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Set the dont-touch marks again
set marks_file [open $::env(MARKS_FILE)]
set marked 0
foreach line [split [read $marks_file] "\n"] {
    if {$line eq ""} {
        continue
    }
    if {![regexp {^(inst|net) (\S+)$} $line -> kind name]} {
        error "eco_finish: cannot read the mark '$line'"
    }
    set item [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$item eq "NULL"} {
        error "eco_finish: no $kind $name to mark"
    }
    $item setDoNotTouch 1
    incr marked
}
close $marks_file
if {$marked == 0} {
    error "eco_finish: $::env(MARKS_FILE) holds no mark"
}
puts "eco_finish: set $marked dont-touch marks"

# Restore the supply connection rules
# The supply pins are joined in the DEF already. The final report connects
# them again by these rules, which DEF does not carry either.
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground

# Check the wiring of the whole layout
if {[info exists ::env(ECO_WIRING_CHECK)] && $::env(ECO_WIRING_CHECK) ne ""} {
    source $::env(ECO_WIRING_CHECK)
} else {
    puts "eco_finish: no wiring check is set, so opens are left to the rule check"
}
write_db $::env(OUT_ODB)
puts "eco_finish: wrote $::env(OUT_ODB)"
