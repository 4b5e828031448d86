# Routed layout check

set failed {}

proc fail_check {message} {
    puts "routed: $message"
    puts "routed: FAIL, the check could not run"
    exit 1
}

# Record the result of one class
proc judge {class problems {key ""}} {
    global failed listed
    set exempt [expr {$key ne "" && [dict exists $listed $key]}]
    if {[llength $problems] == 0} {
        if {$exempt} {
            puts "routed: FAIL $class: nothing fails, but signoff/pending lists $key, so remove its row"
            lappend failed $class
        } else {
            puts "routed: pass $class"
        }
    } elseif {$exempt} {
        puts "routed: open $class, listed in signoff/pending as $key"
    } else {
        puts "routed: FAIL $class"
        lappend failed $class
    }
    foreach problem [lrange $problems 0 9] {
        puts "routed:   $problem"
    }
    if {[llength $problems] > 10} {
        puts "routed:   and [expr {[llength $problems] - 10}] more"
    }
}

# List the first names of a long list
proc first_names {names} {
    set shown [join [lrange $names 0 4] ", "]
    if {[llength $names] > 5} {
        append shown " and [expr {[llength $names] - 5}] more"
    }
    return $shown
}

# Check the inputs
foreach name {ODB_FILE SDC_FILE SPEF_FILE DRC_FILE PENDING_FILE SLOW_LIB_FILES FAST_LIB_FILES EIDER_MACRO_HOLD_MARGIN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_check "$name is not set"
    }
}
set macro_margin $::env(EIDER_MACRO_HOLD_MARGIN)
if {![string is double -strict $macro_margin] || $macro_margin < 0} {
    fail_check "EIDER_MACRO_HOLD_MARGIN is $macro_margin, not a time of 0 ps or more"
}
foreach name {ODB_FILE SDC_FILE SPEF_FILE DRC_FILE PENDING_FILE} {
    if {![file readable $::env($name)]} {
        fail_check "cannot read $name $::env($name)"
    }
}

# Read the exempt keys
# A row of signoff/pending is a key and its reason. Only routed_slack,
# routed_macro_hold and routed_drc exempt a class here.
set listed [dict create]
set pending [open $::env(PENDING_FILE)]
foreach line [split [read $pending] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    dict set listed [lindex [regexp -inline {^\S+} $line] 0] 1
}
close $pending
foreach key {routed_slack routed_macro_hold routed_drc} {
    if {[dict exists $listed $key]} {
        puts "routed: signoff/pending lists $key"
    }
}

# Read both corners and the database
suppress_message STA 1140
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
if {[catch {read_db $::env(ODB_FILE)} message]} {
    fail_check "cannot read $::env(ODB_FILE): $message"
}
set block [ord::get_db_block]
puts "routed: read $::env(ODB_FILE) with [llength [$block getInsts]] instances and [llength [$block getNets]] nets"

# Constraints
# Every warning that the constraints give is taken as a failure, because the
# timer drops a constraint whose objects match nothing and goes on. The
# first read comes before the parasitics, whose own warnings would mix in.
set ::clock_tree_built 1
if {[catch {with_output_to_variable constraint_text {read_sdc $::env(SDC_FILE)}} message]} {
    fail_check "cannot read $::env(SDC_FILE): $message"
}
set problems {}
foreach line [split $constraint_text \n] {
    if {[regexp -nocase {warning|error} $line]} {
        lappend problems [string trim $line]
    }
}
puts "routed: read $::env(SDC_FILE) with [llength [all_clocks]] clocks"
judge "every constraint matches its objects" $problems

# Macros
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set problems {}
if {[llength $macros] == 0} {
    lappend problems "the database holds no macro"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        lappend problems "$name is placed [$inst getOrient], not R0 or MY"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend problems "$name is [$inst getPlacementStatus], not FIXED"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name reaches outside the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [lindex $macros $i]
    set box [$first getBBox]
    foreach second [lrange $macros $i+1 end] {
        set other [$second getBBox]
        if {[$box xMax] > [$other xMin] && [$other xMax] > [$box xMin] && [$box yMax] > [$other yMin] && [$other yMax] > [$box yMin]} {
            lappend problems "[$first getName] overlaps [$second getName]"
        }
    }
}
puts "routed: [llength $macros] macros"
judge "macros inside the core, apart, R0 or MY and fixed" $problems

# Supplies
set problems {}
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supply_nets [$net getName]
        if {[$net getBTermCount] == 0 || [llength [$net getSWires]] == 0 || [$net getITermCount] == 0} {
            lappend problems "supply net [$net getName] floats ([$net getBTermCount] pins, [llength [$net getSWires]] wires, [$net getITermCount] cell pins)"
        }
    }
}
foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend problems "no $type net $name"
    }
}
foreach name $supply_nets {
    if {$name ni {VDD VSS}} {
        lappend problems "supply net $name is neither VDD nor VSS"
    }
}
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose] > 0} {
    lappend problems "[llength $loose] supply pins are not on VDD or VSS: [first_names $loose]"
}
judge "every supply pin on VDD or VSS, no floating supply net" $problems

# Routing
# A net of two or more pins needs wires, and the extracted parasitics must
# reach every load from the driver. A driver without a load has no net to
# extract and is left out.
set problems {}
set unrouted {}
set routed_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed_nets
    }
}
puts "routed: $routed_nets signal nets with wires, [llength $unrouted] without"
if {[llength $unrouted] > 0} {
    lappend problems "[llength $unrouted] nets have no wires: [first_names $unrouted]"
}

foreach corner {slow fast} {
    if {[catch {read_spef -corner $corner $::env(SPEF_FILE)} message]} {
        fail_check "cannot read $::env(SPEF_FILE): $message"
    }
}
puts "routed: parasitics from $::env(SPEF_FILE)"
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set counts [dict create]
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
    if {[string trim $line] eq ""} {
        continue
    } elseif {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
        dict set counts $section $count
    } elseif {[regexp {^\s+(\S+)$} $line -> pin_name] && $section eq "unannotated"} {
        lappend unannotated $pin_name
    } elseif {[regexp {^\s+(\S+)$} $line -> pin_name] && $section eq "partially unannotated"} {
        lappend partial $pin_name
    } else {
        fail_check "cannot parse the annotation report line '$line'"
    }
}
if {[dict size $counts] != 2 || [dict get $counts unannotated] != [llength $unannotated]
    || [dict get $counts "partially unannotated"] != [llength $partial]} {
    fail_check "the annotation report gives no count of unannotated and partially unannotated drivers"
}
set unextracted {}
set dangling 0
foreach pin_name $unannotated {
    set object [get_pins -quiet $pin_name]
    if {[llength $object] == 0} {
        set object [get_ports -quiet $pin_name]
    }
    set net [get_nets -quiet -of_objects $object]
    if {[llength $object] != 1 || [llength $net] > 1} {
        fail_check "cannot find the driver $pin_name of the annotation report"
    }
    set connected [expr {[llength $net] == 0 ? 0 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {$connected >= 2} {
        lappend unextracted $pin_name
    } else {
        incr dangling
    }
}
puts "routed: $dangling drivers without a load, [llength $unextracted] unextracted, [llength $partial] with a load beyond their wires"
if {[llength $unextracted] > 0} {
    lappend problems "[llength $unextracted] drivers with loads have no extracted wires: [first_names $unextracted]"
}
if {[llength $partial] > 0} {
    lappend problems "[llength $partial] nets are open, with a load that their wires miss: [first_names $partial]"
}
judge "every signal net routed, no open" $problems

# Router DRC
set problems {}
set report [open $::env(DRC_FILE)]
set violations 0
set types [dict create]
set places {}
foreach line [split [read $report] \n] {
    if {[string trim $line] eq ""} {
        continue
    } elseif {[regexp {^violation type: (.+)$} $line -> type]} {
        incr violations
        dict incr types $type
    } elseif {[regexp {^\s+srcs:} $line]} {
        continue
    } elseif {[regexp {^\s+bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer]} {
        lappend places "$type at ($x0, $y0) on $layer"
    } else {
        close $report
        fail_check "cannot parse the DRC report line '$line'"
    }
}
close $report
if {[llength $places] != $violations} {
    fail_check "the DRC report gives $violations violations but [llength $places] locations"
}
puts "routed: $violations router DRC violations in $::env(DRC_FILE)"
dict for {type count} $types {
    lappend problems "$count of $type"
}
set problems [concat $problems [lrange $places 0 4]]
judge "no router DRC violation" $problems routed_drc

# Read the constraints again on the extracted wires
# The port budgets count from the mean clock arrival of the routed trees. The
# second read replaces the port delays of the first one, which the timer
# notes for the scan ports.
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    fail_check "cannot read $::env(SDC_FILE) again: $message"
}
set_propagated_clock [all_clocks]

# Unconstrained endpoints
# An input port that drives nothing has no path to time, so it is listed
# but not failed.
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints}
set endpoints {}
set expected 0
foreach line [split $setup_text \n] {
    if {[string trim $line] eq ""} {
        continue
    } elseif {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> expected]} {
        continue
    } elseif {[regexp {^\s+(\S+)$} $line -> endpoint]} {
        lappend endpoints $endpoint
    } else {
        fail_check "cannot parse the setup check line '$line'"
    }
}
if {$expected != [llength $endpoints]} {
    fail_check "the setup check counts $expected unconstrained endpoints but names [llength $endpoints]"
}
set problems {}
set unread {}
foreach endpoint $endpoints {
    set port [get_ports -quiet $endpoint]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
        lappend unread $endpoint
    } else {
        lappend problems "$endpoint is unconstrained"
    }
}
puts "routed: [llength $endpoints] unconstrained endpoints, of which [llength $unread] are inputs that drive nothing ([first_names $unread])"
judge "every endpoint constrained" $problems

# Slack
set problems {}
foreach corner {slow fast} {
    foreach {delay check} {max setup min hold} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
        if {[llength $paths] == 0} {
            fail_check "no timed $check path at the $corner corner"
        }
        set worst [lindex [lsort -real -index 0 [lmap path $paths {list [sta::time_sta_ui [$path slack]] $path}]] 0]
        lassign $worst slack path
        set start [get_full_name [$path startpoint]]
        set end [get_full_name [$path endpoint]]
        puts [format "routed: %s %s slack %.1f ps, %s to %s" $corner $check $slack $start $end]
        if {$slack < 0} {
            lappend problems [format "%s %s slack %.1f ps at %s" $corner $check $slack $end]
            report_checks -path_delay $delay -corner $corner -fields {slew cap fanout} -digits 1
        }
    }
}
judge "setup and hold slack at SS and FF" $problems routed_slack

# Hold margin at the macro inputs
# The SRAM hold checks come from a typical view that no derate reaches, so
# every macro input must keep the margin on top of its check at FF. A pin
# without a hold path must be tied to a constant. The enable of the gate
# that clocks each macro keeps the same margin, since a late gated edge
# moves every check at that macro.
set problems {}
set macro_inputs {}
set gate_enables 0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {![get_property $pin is_clock]} {
            lappend macro_inputs $pin
        }
    }
    set gate [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$gate eq "NULL" || ![regexp {^ICG} [[[$gate getInst] getMaster] getName]]} {
        lappend problems "the clock pin of [$inst getName] is not driven by a clock gate"
        continue
    }
    lappend macro_inputs [get_pins [[$gate getInst] getName]/ENA]
    incr gate_enables
}
if {[llength $macro_inputs] == 0} {
    fail_check "the macros have no connected input to time"
}
set paths [find_timing_paths -path_delay min -corner fast -to $macro_inputs \
    -group_path_count [llength $macro_inputs] -endpoint_path_count 1]
if {[llength $paths] == 0} {
    fail_check "no hold path at the fast corner reaches a macro input"
}
set timed [dict create]
foreach path $paths {
    dict set timed [get_full_name [$path endpoint]] [list [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]]]
}
set tied 0
foreach pin $macro_inputs {
    set name [get_full_name $pin]
    if {[dict exists $timed $name]} {
        continue
    }
    # Follow buffers back from the pin
    # The repair puts a buffer behind a tie cell whose row is too far from a
    # macro pin, and the pin is then tied through it.
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver ne "NULL" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
        incr tied
    } else {
        lappend problems "$name has no hold path and no tie cell"
    }
}
set ordered [lsort -real -index 1 [lmap {name figures} $timed {list $name {*}$figures}]]
foreach entry $ordered {
    lassign $entry name slack start
    if {$slack < $macro_margin} {
        lappend problems [format "%s keeps %.1f ps at FF, from %s" $name $slack $start]
    }
}
lassign [lindex $ordered 0] worst_name worst_slack
puts [format "routed: %d macro inputs and gate enables (%d gate enables), %d timed and %d tied; fast hold slack %.1f ps at %s, against a margin of %.1f ps" \
    [llength $macro_inputs] $gate_enables [dict size $timed] $tied $worst_slack $worst_name $macro_margin]
judge [format "hold slack at FF of at least %.1f ps at every macro input and macro gate enable" $macro_margin] $problems routed_macro_hold

# Verdict
if {[llength $failed] > 0} {
    puts "routed: FAIL, [llength $failed] of 8 classes failed: [join $failed {; }]"
    exit 1
}
puts "routed: PASS"
