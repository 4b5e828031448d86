# Clock skew and insertion delay by unit

set unit_skew_limit 60.0
set cfg_core_limit 30.0
set tree_fanout_limit 16
set problems {}

proc fail_check {message} {
    puts "clock_report: $message"
    puts "clock_report: FAIL"
    exit 1
}

# Read the slow corner and the database
foreach name {ODB_FILE SDC_FILE LIBERTY_FILES PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_check "$name is not set"
    }
}
foreach library [regexp -all -inline {\S+} $::env(LIBERTY_FILES)] {
    if {[string match *_FF_* $library] || [string match *_TT_* $library]} {
        continue
    }
    read_liberty $library
}
if {[catch {read_db $::env(ODB_FILE)} message]} {
    fail_check "cannot read $::env(ODB_FILE): $message"
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    puts "clock_report: parasitics from $::env(SPEF_FILE)"
} else {
    estimate_parasitics -placement
    puts "clock_report: parasitics estimated from placement"
}

# Propagate each clock that has a built tree
# A clock port that still drives its sinks directly has no tree. Such a
# clock stays ideal and fails the check, unless IDEAL_CLOCKS is set for a
# trial on a placed database.
set allow_ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1"}]
set clock_names {clk_core clk_cfg clk_isp}
set ideal {}
foreach clock_name $clock_names {
    set clock [get_clocks -quiet $clock_name]
    if {[llength $clock] == 0} {
        fail_check "the constraints define no clock $clock_name"
    }
    set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $clock_name]]]]
    if {$loads <= $tree_fanout_limit} {
        set_propagated_clock $clock
        puts "clock_report: $clock_name has a tree ($loads loads on its port net)"
    } elseif {$allow_ideal} {
        lappend ideal $clock_name
        puts "clock_report: $clock_name has no tree ($loads loads on its port net) and stays ideal"
    } else {
        lappend ideal $clock_name
        lappend problems "$clock_name has no tree ($loads loads on its port net)"
    }
}

# Find the unit of a spare flop
# Spare flops stand at the top level, so each counts with the unit that
# holds most of the other clock pins on its leaf net.
proc leaf_unit {iterm} {
    set votes [dict create]
    foreach other [[$iterm getNet] getITerms] {
        set name [[$other getInst] getName]
        set unit [lindex [split $name .] 0]
        if {$other ne $iterm && [[$other getMTerm] getSigType] eq "CLOCK" && $unit ne $name} {
            dict incr votes $unit
        }
    }
    set best spare
    set most 0
    dict for {unit count} $votes {
        if {$count > $most} {
            set best $unit
            set most $count
        }
    }
    return $best
}

# Collect the clock arrival at every register and macro clock pin
# Each pin gives its late rising arrival, derate included. The early arrival
# is left out, so that the derate does not count as skew. A pin of an ideal
# clock counts as 0, because its pin property would give the delay of the
# unbuffered net.
set clock_pins [all_registers -clock_pins]
puts "clock_report: [llength $clock_pins] register and macro clock pins"
set arrivals [dict create]
set pin_names [dict create]
set unclocked 0
set macro_pins 0
set spares [dict create]
foreach pin $clock_pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        incr unclocked
        continue
    }
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        incr macro_pins
    }
    set clock_name [get_name [lindex $clocks 0]]
    set instance [lindex [split [get_full_name $pin] /] 0]
    set unit [lindex [split $instance .] 0]
    if {[string match spare_* $instance]} {
        set unit [leaf_unit [sta::sta_to_db_pin $pin]]
        dict incr spares [list $clock_name $unit]
        dict incr spares [list $clock_name all]
    } elseif {$unit eq $instance} {
        set unit top
    }
    if {$clock_name in $ideal} {
        set arrival 0.0
    } else {
        set arrival [get_property $pin arrival_max_rise]
    }
    dict lappend arrivals [list $clock_name $unit] $arrival
    dict lappend arrivals [list $clock_name all] $arrival
    dict lappend pin_names [list $clock_name $unit] [get_full_name $pin]
}
if {$unclocked != 0} {
    lappend problems "$unclocked register clock pins are reached by no clock"
}

# Count the macros in their units
# Each macro clock pin lies behind its own gate and counts in its unit's
# skew like a register.
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
puts "clock_report: $macro_pins of $macro_count macro clock pins clocked and counted in their units"
if {$macro_pins != $macro_count} {
    lappend problems "[expr {$macro_count - $macro_pins}] macro clock pins are reached by no clock"
}

# Summarize a list of arrivals
proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

# Report by clock and unit
puts ""
puts [format "%-9s %-14s %6s %6s %8s %8s %8s %8s  %s" clock unit pins spare min mean max skew verdict]
set means [dict create]
foreach key [lsort [dict keys $arrivals]] {
    lassign $key clock_name unit
    lassign [spread [dict get $arrivals $key]] count low mean high skew
    set verdict ""
    if {$unit eq "all"} {
        dict set means $clock_name $mean
    } elseif {$skew > $unit_skew_limit} {
        set verdict FAIL
        set values [dict get $arrivals $key]
        set names [dict get $pin_names $key]
        set early [lindex $names [lsearch -exact -real $values $low]]
        set late [lindex $names [lsearch -exact -real $values $high]]
        lappend problems "$clock_name skew in $unit is [format %.1f $skew] ps, from $early to $late"
    } else {
        set verdict pass
    }
    set spare [expr {[dict exists $spares $key] ? [dict get $spares $key] : 0}]
    puts [format "%-9s %-14s %6d %6d %8.1f %8.1f %8.1f %8.1f  %s" $clock_name $unit $count $spare $low $mean $high $skew $verdict]
}
foreach key [lsort [dict keys $spares]] {
    lassign $key clock_name unit
    if {$unit ne "all"} {
        set registers [expr {[llength [dict get $arrivals $key]] - [dict get $spares $key]}]
        puts "clock_report: $clock_name $unit: $registers registers and macro pins, [dict get $spares $key] spare flops"
    }
}

# Compare the configuration clock with the core clock
foreach clock_name $clock_names {
    if {![dict exists $means $clock_name]} {
        lappend problems "no register is clocked by $clock_name"
    }
}
if {[dict exists $means clk_cfg] && [dict exists $means clk_core]} {
    set offset [expr {[dict get $means clk_cfg] - [dict get $means clk_core]}]
    set verdict [expr {abs($offset) <= $cfg_core_limit ? "pass" : "FAIL"}]
    puts [format "\nclock_report: %s mean insertion of clk_cfg minus clk_core is %.1f ps, limit %.0f ps" \
        $verdict $offset $cfg_core_limit]
    if {$verdict eq "FAIL"} {
        lappend problems "clk_cfg mean insertion is [format %.1f $offset] ps from clk_core's"
    }
}
puts "clock_report: skew limit within a unit and clock is [format %.0f $unit_skew_limit] ps"

foreach problem $problems {
    puts "clock_report: $problem"
}
if {[llength $problems] != 0} {
    puts "clock_report: FAIL, [llength $problems] of the limits missed or unmeasured"
    exit 1
}
puts "clock_report: PASS"
