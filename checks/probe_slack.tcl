# Probe read-path slack

set limit 0.0
set failed 0

proc fail_check {message} {
    puts "probe_slack: $message"
    puts "probe_slack: FAIL"
    exit 1
}

# Read the slow corner and the database
foreach name {ODB_FILE SDC_FILE LIBERTY_FILES PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_check "$name is not set"
    }
}
set libraries [regexp -all -inline {\S+} $::env(LIBERTY_FILES)]
set slow [lsearch -all -inline $libraries {*_SS_*}]
if {[llength $slow] == 0} {
    fail_check "no slow-corner Liberty among the [llength $libraries] files given"
}
foreach library $libraries {
    if {[string match *_FF_* $library] || [string match *_TT_* $library]} {
        continue
    }
    read_liberty $library
}
puts "probe_slack: read [llength $slow] slow cell libraries and the macros"
if {[catch {read_db $::env(ODB_FILE)} message]} {
    fail_check "cannot read $::env(ODB_FILE): $message"
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Take parasitics from a SPEF when one is given
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    puts "probe_slack: parasitics from $::env(SPEF_FILE)"
} else {
    estimate_parasitics -placement
    puts "probe_slack: parasitics estimated from placement"
}

# Propagate each clock that has a built tree
# A clock port that still drives its sinks directly has no tree and stays
# ideal, as on a placed database.
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set loads [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports -quiet $clock_name]]]]
    if {$loads > 0 && $loads <= 16} {
        set_propagated_clock $clock
        puts "probe_slack: $clock_name propagated through its tree"
    } else {
        puts "probe_slack: $clock_name ideal"
    }
}

# Find the hash macros and the hit vector
set hash_macros [get_cells -quiet {u_index.u_hash_w*_h*.u_macro}]
set hit_registers [get_cells -quiet {u_index.u_probe.hit4*}]
puts "probe_slack: [llength $hash_macros] hash macros, [llength $hit_registers] hit vector registers"
if {[llength $hash_macros] != 8 || [llength $hit_registers] != 4} {
    fail_check "expected 8 hash macros and 4 hit vector registers"
}
set macro_clocks [get_pins -of_objects $hash_macros -filter "name == clk"]
set macro_inputs [get_pins -of_objects $hash_macros -filter "name =~ addr_in* || name == ce_in"]
set hit_inputs [get_pins -of_objects $hit_registers -filter "name == D"]

# Find the clock gates of the hash and map macros
# Each gate's enable is its macro's chip enable, checked at the gate's
# clock pin, so it has less time than ce_in itself.
set map_macros [get_cells -quiet {u_index.u_map_b*_h*.u_macro}]
if {[llength $map_macros] != 8} {
    fail_check "expected 8 map macros, found [llength $map_macros]"
}
proc gate_enables {macros} {
    set enables {}
    foreach macro $macros {
        set driver [[[[[ord::get_db_block] findInst [get_full_name $macro]] findITerm clk] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
            fail_check "the clock pin of [get_full_name $macro] is not driven by a clock gate"
        }
        lappend enables [get_pins [[$driver getInst] getName]/ENA]
    }
    return $enables
}
set hash_enables [gate_enables $hash_macros]
set map_enables [gate_enables $map_macros]
puts "probe_slack: [llength $hash_enables] hash and [llength $map_enables] map macro gates"

# Report one group and keep its worst slack
proc check_group {label args} {
    global limit failed
    set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "probe_slack: FAIL $label: no timed path"
        incr failed
        return
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
    set verdict [expr {$slack >= $limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "probe_slack: %-4s %-34s %8.1f ps  %s -> %s" $verdict $label $slack $start $end]
}

puts "\nprobe_slack: setup slack at the slow corner, limit [format %.0f $limit] ps"
check_group "read cycle into the hit vector" -from $macro_clocks -to $hit_inputs
check_group "address and enable into the macros" -to $macro_inputs
check_group "enable into the hash macro gates" -to $hash_enables
check_group "enable into the map macro gates" -to $map_enables

# Show both worst paths in full
puts "\nRead cycle"
report_checks -path_delay max -from $macro_clocks -to $hit_inputs -fields {fanout cap slew} -digits 1
puts "\nMacro address and enable"
report_checks -path_delay max -to $macro_inputs -fields {fanout cap slew} -digits 1
puts "\nHash and map gate enables"
report_checks -path_delay max -to [concat $hash_enables $map_enables] -fields {fanout cap slew} -digits 1

if {$failed != 0} {
    puts "probe_slack: FAIL, $failed of 4 groups below the limit or untimed"
    exit 1
}
puts "probe_slack: PASS, all 4 groups at or above the limit"
