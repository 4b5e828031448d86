# Router rule check of a whole layout

read_db $::env(ODB_FILE)
drt::check_drc -output_file $::env(DRC_FILE)

# Count the violations in the report
if {![file exists $::env(DRC_FILE)]} {
    error "eco_drc: the check wrote no report"
}
set report [open $::env(DRC_FILE)]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "eco_drc: $violations router violations on the whole layout"
if {$violations > 0} {
    error "eco_drc: $violations violations, listed in $::env(DRC_FILE)"
}
