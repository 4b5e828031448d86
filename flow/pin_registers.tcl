# Eider-RTT pin registers

set block [ord::get_db_block]

# Sort a cell by what it does to a signal
proc cell_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} {
        return register
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
        return buffer
    } elseif {[regexp {^TIE} $name]} {
        return tie
    }
    return logic
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Follow a net back through buffers and inverters to its driving cell
proc driver_behind {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set iterm [$net getFirstOutput]
        if {$iterm eq "NULL"} {
            return ""
        }
        set inst [$iterm getInst]
        if {[cell_kind $inst] ne "buffer"} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Find the registers that drive an output port
# Each is reached back through buffers and inverters, or through the one
# gate that masks a valid or ready register with its domain's reset.
proc output_registers {bterm} {
    set driver [driver_behind [$bterm getNet]]
    if {$driver eq ""} {
        return {}
    }
    switch [cell_kind $driver] {
        register {
            return [list $driver]
        }
        tie {
            return tied
        }
        logic {
            set found {}
            foreach iterm [$driver getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set source [driver_behind [$iterm getNet]]
                if {$source ne "" && [cell_kind $source] eq "register"} {
                    lappend found $source
                }
            }
            return $found
        }
    }
    return {}
}

# Find the registers and clock gates that an input port loads
# Buffers and inverters cost no level. The result maps each cell to the
# number of gates in front of it, up to two.
proc input_registers {bterm} {
    set found {}
    set seen {}
    set queue [list [list [$bterm getNet] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [cell_kind $inst]
            if {$kind eq "register"} {
                if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![dict exists $found $inst]} {
                    dict set found $inst $level
                }
                continue
            }
            set next [expr {$kind eq "logic" ? $level + 1 : $level}]
            if {$kind eq "macro" || $next > 2} {
                continue
            }
            foreach output [output_nets $inst] {
                lappend queue [list $output $next]
            }
        }
    }
    return $found
}

# Find the registers of each port
# A register that drives an output belongs to that output. Any other goes
# to the input that reaches it through the fewest gates.
set ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(res|ld|pix[lr])_} [$bterm getName]]} {
        lappend ports $bterm
    }
}
set owner {}
set registers {}
set tied {}
foreach bterm $ports {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set found [output_registers $bterm]
    if {$found eq "tied"} {
        lappend tied [$bterm getName]
        continue
    }
    foreach inst $found {
        dict set owner $inst [list [$bterm getName] -1]
    }
    dict set registers [$bterm getName] $found
}
foreach bterm $ports {
    if {[$bterm getIoType] ne "INPUT"} {
        continue
    }
    dict set registers [$bterm getName] {}
    dict for {inst level} [input_registers $bterm] {
        if {![dict exists $owner $inst] || [lindex [dict get $owner $inst] 1] > $level} {
            dict set owner $inst [list [$bterm getName] $level]
        }
    }
}
dict for {inst claim} $owner {
    lassign $claim port level
    if {$level >= 0} {
        dict lappend registers $port $inst
    }
}

# Check that every port has a register
set bare {}
dict for {port found} $registers {
    if {[llength $found] == 0} {
        lappend bare $port
    }
}
if {[llength $bare] > 0} {
    error "pin_registers: no register found for [llength $bare] ports: [lrange $bare 0 9]"
}
if {[llength $tied] > 0} {
    puts "pin_registers: [llength $tied] outputs are tied and have no register: $tied"
}

# Order the registers by their pin, west to east
set pins {}
dict for {port found} $registers {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] != [[$block getDieArea] yMin]} {
        error "pin_registers: $port is not on the south edge"
    }
    foreach inst $found {
        lappend pins [list $pin_x $pin_y $port $inst [$inst getName]]
    }
}
set pins [lsort -integer -index 0 [lsort -index 4 $pins]]

# Collect the first rows of the core and what already stands in them
# Taps and end caps are placed, and hard blockages keep cells out. Six rows
# are searched, two more than the registers need.
set row_count 6
set core_y [[$block getCoreArea] yMin]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $core_y + $row_count * [$box dy]} {
        lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set rows [lsort -integer -index 2 $rows]
set taken {}
foreach entry $rows {
    lassign $entry row x0 y0 x1 y1
    set spans {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMax] > $x0 && [$box xMin] < $x1} {
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    dict set taken $row $spans
}

# Find the free site nearest a wanted left edge in one row
proc nearest_free {spans x0 x1 site width wanted} {
    set left [expr {$x0 + round(double($wanted - $x0) / $site) * $site}]
    set best ""
    foreach step {1 -1} {
        set x $left
        while {$x >= $x0 && $x + $width <= $x1} {
            set blocked ""
            foreach span $spans {
                lassign $span start end
                if {$start < $x + $width && $end > $x} {
                    set blocked $span
                    break
                }
            }
            if {$blocked eq ""} {
                if {$best eq "" || abs($x - $wanted) < abs($best - $wanted)} {
                    set best $x
                }
                break
            }
            lassign $blocked start end
            if {$step > 0} {
                set x [expr {$x0 + (($end - $x0 + $site - 1) / $site) * $site}]
            } else {
                set x [expr {$x0 + (($start - $width - $x0) / $site) * $site}]
            }
        }
    }
    return $best
}

# Place each register north of its pin
# Each register takes the row and site that bring its centre nearest its
# pin. A register is wider than the pin pitch, so neighbouring pins share
# the first two rows, and a third takes what a tap or a second register of
# the same pin displaces.
set site [[[lindex $rows 0 0] getSite] getWidth]
set worst {}
foreach entry $pins {
    lassign $entry pin_x pin_y port inst
    set width [[$inst getMaster] getWidth]
    set wanted [expr {$pin_x - $width / 2}]
    set choice ""
    foreach row_entry $rows {
        lassign $row_entry row x0 y0 x1 y1
        set x [nearest_free [dict get $taken $row] $x0 $x1 $site $width $wanted]
        if {$x eq ""} {
            continue
        }
        set distance [expr {abs($x + $width / 2 - $pin_x) + ($y0 + $y1) / 2 - $pin_y}]
        if {$choice eq "" || $distance < [lindex $choice 0]} {
            set choice [list $distance $row $x $y0]
        }
    }
    if {$choice eq ""} {
        error "pin_registers: no free site for [$inst getName] of $port in the first $row_count rows"
    }
    lassign $choice distance row x y
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $row [list $x [expr {$x + $width}]]

    # Keep the worst distance of each group
    regexp {^(res|ld|pix)} $port -> interface
    set direction [expr {[[$block findBTerm $port] getIoType] eq "OUTPUT" ? "outputs" : "inputs"}]
    set group "$interface $direction"
    if {![dict exists $worst $group] || $distance > [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $distance [$inst getName] $port]
    }
    dict incr counts $group
}

# Report each group
set dbu [$block getDbUnitsPerMicron]
foreach group [lsort [dict keys $worst]] {
    lassign [dict get $worst $group] distance name port
    puts [format "pin_registers: %-12s %4d registers, worst %.3f um (%s at %s)" \
        $group [dict get $counts $group] [expr {double($distance) / $dbu}] $name $port]
}
puts "pin_registers: fixed [llength $pins] registers next to [dict size $registers] pins"
