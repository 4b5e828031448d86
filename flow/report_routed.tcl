# Routed timing and size by corner

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Read the extracted parasitics at both corners
# ASAP7 has one set of extraction rules, so both corners read the same file.
read_spef -corner slow $::env(SPEF_FILE)
read_spef -corner fast $::env(SPEF_FILE)

# Slack by corner
proc worst_slack {delay corner} {
    set slacks [lmap path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {$path slack}]
    return [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]
}
foreach corner {slow fast} {
    puts [format "report_routed: %s setup %.1f ps, hold %.1f ps" $corner \
        [worst_slack max $corner] [worst_slack min $corner]]
}
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min

# Cells and threshold flavors
set block [ord::get_db_block]
set cells 0
set fast_cells 0
set area 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} {
        continue
    }
    incr cells
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    if {[string match *_SL $master]} {
        incr fast_cells
    }
}
puts [format "report_routed: %d cells without taps and fill, %.0f um2, %.1f%% SLVT" $cells $area [expr {100.0 * $fast_cells / $cells}]]

# Clock trees
report_clock_skew
report_clock_latency -corner slow
report_clock_latency -corner fast

# Worst paths
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1
