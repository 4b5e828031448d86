# Placed timing by module

set platform $::env(PLATFORM_DIR)
foreach lib $::env(REPORT_LIBERTY) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

# Summary
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_min_period

# Name the module of a pin or port
proc module_of {name} {
    set parts [split $name ./]
    return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "port"}]
}

# Worst path of each endpoint, grouped by the modules at both ends
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
set worst {}
foreach path $paths {
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
    set key "[module_of $start] -> [module_of $end]"
    set slack [$path slack]
    if {![dict exists $worst $key]} {
        dict set worst $key [list $slack 1 $start $end]
    } else {
        lassign [dict get $worst $key] worst_slack count worst_start worst_end
        if {$slack < $worst_slack} {
            dict set worst $key [list $slack [expr {$count + 1}] $start $end]
        } else {
            dict set worst $key [list $worst_slack [expr {$count + 1}] $worst_start $worst_end]
        }
    }
}
puts "\nFailing endpoints by module (worst first)"
puts [format "%-34s %8s %6s  %s" "from -> to" "slack" "paths" "worst path"]
foreach {key value} [lsort -stride 2 -index {1 0} -real $worst] {
    lassign $value slack count start end
    puts [format "%-34s %8.1f %6d  %s -> %s" $key [sta::time_sta_ui $slack] $count $start $end]
}

# Worst paths in full
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
