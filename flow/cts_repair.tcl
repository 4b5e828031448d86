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

# Hang each SRAM clock pin on the register tree beside it
# The SRAM gets a BUFx12 of its own on the nearest net that drives leaf
# buffers, so that it sits at the level of the leaf buffers around it. The
# buffer stands beside that net's driver and drives the long wire itself,
# which keeps the leaf buffers on the net, and their registers, on time.
set dbu [$block getDbUnitsPerMicron]
set ::eider_buffers_on [dict create]
foreach entry $::eider_sram_clocks {
    lassign $entry name net_name
    set pin [[$block findInst $name] findITerm clk]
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
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $name/clk] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clock_buffer -net_name sram_clock
    puts [format "cts_repair: %s clk on %s, whose driver is %.1f um away" $name [$best getName] \
        [expr {double($best_distance) / $dbu}]]
}
estimate_parasitics -placement

# Read the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(EIDER_CONSTRAINTS)
set_propagated_clock [all_clocks]
set core_arrival [mean_clock_arrival clk_core slow]

# Read the clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner [get_pins $pin]}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts_repair: no rising clock arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

# Move late SRAM clock buffers up the tree
# An SRAM far from every register leaf gets its clock late, through the long
# wire, and then needs far more hold buffers on its inputs than the 50 ps
# of its own hold time. Its buffer takes its input one level higher until
# the SRAM is clocked within 15 ps of the registers' mean, as estimated
# from placement. (A bound of 40 ps left one moments table 37 ps late at FF
# after routing, and the full adder outputs that write it missed hold by
# 16 ps.) A step up can overshoot by 40 ps, so the step is taken back when the SRAM ends further
# from the mean than before it. Buffers moved later load the nets of those
# moved earlier, so a second pass looks at every SRAM again.
foreach pass {1 2} {
    foreach entry $::eider_sram_clocks {
        set name [lindex $entry 0]
        set buffer [[[[$block findInst $name] findITerm clk] getNet] getFirstOutput]
        set buffer [$buffer getInst]
        set arrival [clock_arrival $name/clk slow]
        for {set levels 0} {$levels < 8} {incr levels} {
            if {$arrival - $core_arrival < 15.0} {
                break
            }
            set input [$buffer findITerm A]
            set lower [$input getNet]
            set driver [$lower getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            $input disconnect
            $input connect [[[$driver getInst] findITerm A] getNet]
            estimate_parasitics -placement
            set higher_arrival [clock_arrival $name/clk slow]
            if {$core_arrival - $higher_arrival > $arrival - $core_arrival} {
                $input disconnect
                $input connect $lower
                estimate_parasitics -placement
                break
            }
            set arrival $higher_arrival
        }
        puts [format "cts_repair: pass %d, %s clocked at %.1f ps against a mean of %.1f ps, %d levels up" \
            $pass $name [clock_arrival $name/clk slow] $core_arrival $levels]
    }
}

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

# Read the constraints again
# The port budgets count from the mean clock arrival at the registers, which
# exists only now that the trees are built and balanced.
read_sdc $::env(EIDER_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the trees before repair
puts "cts_repair: trees before repair"
report_clock_skew
report_clock_skew -hold
foreach corner {slow fast} {
    report_clock_latency -corner $corner
}
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners
repair_timing_helper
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
