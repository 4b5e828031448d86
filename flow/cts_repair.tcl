# Eider-RTT clock tree completion and repair

set block [ord::get_db_block]

# Collect the nets of a tree that drive its leaf buffers
# A leaf net clocks registers. Its parent net drives the leaf buffer, and
# gates and inverters end the search, so a gated branch is never taken.
proc leaf_parents {root} {
    set parents {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set feeds_leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set child [[[$iterm getInst] findITerm Y] getNet]
            lappend queue $child
            foreach load [$child getITerms] {
                if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
                    set feeds_leaf 1
                    break
                }
            }
        }
        if {$feeds_leaf} {
            lappend parents $net
        }
    }
    return $parents
}

# Find where a net is driven from
proc driver_location {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [lrange [$driver getAvgXY] 1 2]
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# Hang each SRAM clock gate on the register tree beside it
# The gate gets a BUFx12 of its own on the nearest net that drives leaf
# buffers, so that its macro sits near the level of the leaf buffers around
# it. The buffer stands beside that net's driver and drives the long wire
# itself, which keeps the leaf buffers on the net, and their registers, on
# time.
set dbu [$block getDbUnitsPerMicron]
set ::eider_buffers_on [dict create]
foreach entry $::eider_sram_clocks {
    lassign $entry name gate net_name
    set pin [[$block findInst $gate] findITerm CLK]
    set root [$block findNet $net_name]
    lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
    set best $root
    set best_distance -1
    set best_location [list $pin_x $pin_y]
    foreach parent [leaf_parents $root] {
        lassign [driver_location $parent] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $parent
            set best_distance $distance
            set best_location [list $x $y]
        }
    }
    $pin connect $best

    # Stack buffers of one net eight rows apart
    # Several SRAMs can pick the same net, and their buffers side by side on
    # one rail segment dropped 21 mV of supply.
    dict incr ::eider_buffers_on [$best getName]
    set stacked [dict get $::eider_buffers_on [$best getName]]
    lassign $best_location x y
    set row_step [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set y [expr {$y + ($stacked - 1) * ($pin_y > $y ? $row_step : -$row_step)}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $gate/CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clock_buffer -net_name sram_clock
    puts [format "cts_repair: %s clock gate on %s, whose driver is %.1f um away" $name [$best getName] \
        [expr {double($best_distance) / $dbu}]]
}
estimate_parasitics -placement

# Read the clock arrivals at the registers
set ::clock_tree_built 1
read_sdc $::env(EIDER_CONSTRAINTS)
set_propagated_clock [all_clocks]
set core_arrival [mean_clock_arrival clk_core slow]

# Read the late clock arrival at a pin
# The skew check reads the same late rising arrival at the slow corner.
proc clock_arrival {pin} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        error "cts_repair: no rising clock arrival at $pin"
    }
    return $arrival
}

# Average the clk_core arrivals at each unit's registers
# Each unit gets its mean and its latest register arrival.
proc unit_arrivals {} {
    set sums [dict create]
    foreach pin [all_registers -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set clock_names [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {"clk_core" ni $clock_names} {
            continue
        }
        set unit [lindex [split [$inst getName] .] 0]
        set arrival [get_property $pin arrival_max_rise]
        if {![dict exists $sums $unit]} {
            dict set sums $unit [list 0 0.0 $arrival]
        }
        lassign [dict get $sums $unit] count sum latest
        dict set sums $unit [list [incr count] [expr {$sum + $arrival}] [tcl::mathfunc::max $latest $arrival]]
    }
    set units [dict create]
    dict for {unit figures} $sums {
        lassign $figures count sum latest
        dict set units $unit [list [expr {$sum / $count}] $latest]
    }
    return $units
}

# Measure how far an SRAM clock lies outside its window
# The window opens 30 ps before the unit's register mean, since an SRAM
# clocked early gives its write data and address more hold time, which they
# need beyond the macro's own 50 ps. It opens no earlier than 40 ps before
# the unit's latest register, because the routed register arrivals come out
# up to 17 ps later against the SRAM clock pins than this estimate, and the
# unit's skew must stay within 60 ps. It closes 5 ps before the mean, or
# 15 ps after it opens, whichever is later, so that a delay cell of about
# 12 ps always lands inside it.
proc window_bounds {mean latest} {
    set early [tcl::mathfunc::max [expr {$mean - 30.0}] [expr {$latest - 40.0}]]
    set late [tcl::mathfunc::max [expr {$mean - 5.0}] [expr {$early + 15.0}]]
    return [list $early $late]
}
proc window_distance {arrival bounds} {
    lassign $bounds early late
    return [tcl::mathfunc::max 0.0 [expr {$early - $arrival}] [expr {$arrival - $late}]]
}

# Balance each SRAM clock into its window
# A late SRAM buffer takes its input one tree level higher, in steps of up
# to 40 ps, until it is no longer late. An early one, or one that a step
# left early, gets BUFx2 delay cells in front of its buffer, and a delay
# cell that leaves the SRAM further outside its window is taken back. The
# buffers moved later load the nets of those moved earlier, and the
# registers move with them, so a second pass looks at every SRAM again.
set delay_cells 0
foreach pass {1 2} {
    set units [unit_arrivals]
    foreach entry $::eider_sram_clocks {
        lassign $entry name gate
        set unit [lindex [split $name .] 0]
        lassign [dict get $units $unit] mean latest
        set bounds [window_bounds $mean $latest]
        lassign $bounds early late
        set buffer [[[[$block findInst $gate] findITerm CLK] getNet] getFirstOutput]
        set buffer [$buffer getInst]
        set arrival [clock_arrival $name/clk]
        set levels 0
        while {$levels < 8 && $arrival > $late} {
            set input [$buffer findITerm A]
            set driver [[$input getNet] getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            $input disconnect
            $input connect [[[$driver getInst] findITerm A] getNet]

            # Move the buffer beside its new driver
            # Left in place, the buffer hung up to 126 um of wire on a net
            # two levels below the root, which made the registers under it
            # later and pushed the SRAM windows after the registers that
            # write the SRAMs.
            set upper [$input getNet]
            lassign [driver_location $upper] x y
            lassign [lrange [[[$block findInst $gate] findITerm CLK] getAvgXY] 1 2] pin_x pin_y
            dict incr ::eider_buffers_on [$upper getName]
            set stacked [dict get $::eider_buffers_on [$upper getName]]
            $buffer setLocation $x [expr {$y + ($stacked - 1) * ($pin_y > $y ? $row_step : -$row_step)}]

            # Remove a delay cell of the first pass that the step leaves idle
            set skipped [$driver getInst]
            set idle [[$skipped findITerm Y] getNet]
            if {[string match sram_clock_delay* [$skipped getName]] && [llength [$idle getITerms]] == 1} {
                odb::dbInst_destroy $skipped
                odb::dbNet_destroy $idle
                incr delay_cells -1
            }
            estimate_parasitics -placement
            set arrival [clock_arrival $name/clk]
            incr levels
        }
        set added 0
        while {$added < 8 && $arrival < $early} {
            set location [lrange [$buffer getLocation] 0 1]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$buffer getName]/A] \
                -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
                -buffer_name sram_clock_delay -net_name sram_clock_delay
            estimate_parasitics -placement
            set later_arrival [clock_arrival $name/clk]
            if {[window_distance $later_arrival $bounds] > [window_distance $arrival $bounds]} {
                set delay [[[$buffer findITerm A] getNet] getFirstOutput]
                set delay [$delay getInst]
                set upper [[$delay findITerm A] getNet]
                set between [[$buffer findITerm A] getNet]
                [$buffer findITerm A] disconnect
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $between
                [$buffer findITerm A] connect $upper
                estimate_parasitics -placement
                break
            }
            set arrival $later_arrival
            incr added
            incr delay_cells
        }
        puts [format "cts_repair: pass %d, %s clocked at %.1f ps, window %.1f to %.1f ps, %s mean %.1f ps, latest %.1f ps, %d levels up, %d delay cells" \
            $pass $name $arrival $early $late $unit $mean $latest $levels $added]
    }
}
puts "cts_repair: $delay_cells delay cells ahead of SRAM clock buffers"

# Delay clk_cfg to the insertion of clk_core
# Its registers talk to clk_core registers every other edge, and its own
# tree is much shorter, so buffers go in between its port and its tree
# until the mean arrivals at the slow corner lie within 10 ps.
set cfg_port [$block findBTerm clk_cfg]
set cfg_box [$cfg_port getBBox]
set cfg_location [list [expr {double([[$block getCoreArea] xMin]) / $dbu + 1.0}] [expr {double([$cfg_box yMin]) / $dbu}]]
for {set added 0} {$added < 24} {incr added} {
    set cfg_arrival [mean_clock_arrival clk_cfg slow]
    puts [format "cts_repair: mean arrival clk_core %.1f ps, clk_cfg %.1f ps" $core_arrival $cfg_arrival]
    if {$core_arrival - $cfg_arrival < 10.0} {
        break
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_ports clk_cfg]] \
        -location $cfg_location -buffer_name cfg_clock_delay -net_name cfg_clock_delay
    estimate_parasitics -placement
}
puts "cts_repair: $added buffers ahead of the clk_cfg tree"

# Collect the register clock pins behind a clock gate
proc gated_pins {gate} {
    set pins {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master]} {
                lappend pins "[$inst getName]/CLK"
            } elseif {[regexp {^BUF} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $pins
}

# Read the earliest and latest clk_core arrival of one unit's registers
proc unit_span {unit} {
    set early ""
    set late ""
    foreach pin [all_registers -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {![string match "${unit}.*" [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            continue
        }
        set clock_names [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {"clk_core" ni $clock_names} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$early eq "" || $arrival < $early} {
            set early $arrival
        }
        if {$late eq "" || $arrival > $late} {
            set late $arrival
        }
    }
    return [list $early $late]
}

# Take the latest register gates up the tree
# A register clock gate adds its own delay and that of the tree behind it, so
# a gated branch can hold a unit's latest registers. Where a branch reaches
# more than 50 ps past its unit's earliest register, which leaves 10 ps of
# the unit's 60 ps for routing, the gate takes its clock one tree level
# higher if that narrows the unit's spread.
set raised 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_clock_gate* [$inst getName]]} {
        continue
    }
    set pins [gated_pins $inst]
    set unit [lindex [split [$inst getName] .] 0]
    if {[llength $pins] == 0 || $unit eq [$inst getName]} {
        continue
    }
    set branch_late [tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival $pin}]]
    lassign [unit_span $unit] early late
    if {$early eq "" || $branch_late - $early <= 50.0} {
        continue
    }
    set input [$inst findITerm CLK]
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    $input disconnect
    $input connect [[[$driver getInst] findITerm A] getNet]
    estimate_parasitics -placement
    lassign [unit_span $unit] new_early new_late
    if {$new_late - $new_early >= $late - $early} {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        continue
    }
    incr raised
    puts [format "cts_repair: %s one level up, %s spread %.1f to %.1f ps" [$inst getName] $unit \
        [expr {$late - $early}] [expr {$new_late - $new_early}]]
}
puts "cts_repair: $raised register clock gates one level up the tree"

# Read the constraints again
# The port budgets count from the mean clock arrival at the registers, which
# exists only now that the trees are built and balanced.
read_sdc $::env(EIDER_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stitch the scan chains along the built trees
# Until now each SI is tied to its own flop's QN. The stitch keeps every
# clock leaf net's flops together, so that the hold repair below pays for the
# skew between leaves only where a chain moves to its next leaf net.
source [file join [file dirname [info script]] scan_stitch.tcl]

# Report the trees before repair
puts "cts_repair: trees before repair"
report_clock_skew
report_clock_skew -hold
foreach corner {slow fast} {
    report_clock_latency -corner $corner
}
report_worst_slack -max
report_worst_slack -min

# Keep the hold margin at the macro inputs
# The SRAM hold checks come from a typical view that no derate reaches, so
# each macro clock pin takes EIDER_MACRO_HOLD_MARGIN as hold uncertainty. A
# pin's own uncertainty replaces that of its clock, so it also holds the
# 8 ps of the constraints. The constraints saved after this stage carry it
# into the repairs of the later stages.
set macro_clock_pins {}
foreach entry $::eider_sram_clocks {
    lassign $entry name gate
    lappend macro_clock_pins [get_pins $name/clk] [get_pins $gate/CLK]
}
set macro_uncertainty [expr {8.0 + $::env(EIDER_MACRO_HOLD_MARGIN)}]
set_clock_uncertainty -hold $macro_uncertainty $macro_clock_pins
puts [format "cts_repair: hold uncertainty %.1f ps at %d macro and macro gate clock pins" $macro_uncertainty [llength $macro_clock_pins]]

# Repair setup and hold at both corners
repair_timing_helper
source [file join [file dirname [info script]] macro_hold.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired design
puts "cts_repair: after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
set cells 0
set fast_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} {
        continue
    }
    incr cells
    if {[string match *_SL $master]} {
        incr fast_cells
    }
}
puts [format "cts_repair: %d cells, %.1f%% SLVT" $cells [expr {100.0 * $fast_cells / $cells}]]
