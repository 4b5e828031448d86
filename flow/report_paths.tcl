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

# Name the module of a pin or port, up to three levels deep
proc module_of {name} {
    set parts [split [lindex [split $name /] 0] .]
    if {[llength $parts] < 2} {
        return "port"
    }
    return [join [lrange $parts 0 [expr {min(2, [llength $parts] - 2)}]] .]
}

# Worst path of each endpoint, grouped by the modules at both ends
# Paths within a tenth of the core period count as long, so that the RTL
# can be shortened before they fail.
set long_slack [expr {0.1 * [get_property [get_clocks clk_core] period]}]
set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $long_slack]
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
puts "\nEndpoints within [format %.0f $long_slack] ps of failing, by module (worst first)"
puts [format "%-60s %8s %6s  %s" "from -> to" "slack" "paths" "worst path"]
foreach {key value} [lsort -stride 2 -index {1 0} -real $worst] {
    lassign $value slack count start end
    puts [format "%-60s %8.1f %6d  %s -> %s" $key [sta::time_sta_ui $slack] $count $start $end]
}

# Hash read cycle
# The probe reads the hash macros, selects the half and compares the
# signature in one cycle, into the hit vector.
puts "\nHash read cycle"
report_checks -from [get_pins -hierarchical u_index.u_hash_*/rd_out*] -format end -group_path_count 4
report_checks -from [get_pins -hierarchical u_index.u_hash_*/rd_out*] -fields {fanout} -digits 1

# Accumulate loop
puts "\nAccumulate loop"
set totals [get_cells -hierarchical u_pose.u_accum.*.total*]
report_checks -from $totals -to $totals -format end -group_path_count 4

# Worst paths in full
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
