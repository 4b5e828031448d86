# Release 1.5 gate connections

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Read the gate list
# Each line is an instance followed by PIN=NET words. Every name must be
# found as written, so a typing error stops the run here.
set connections {}
set list_file [open $::env(GATE_LIST)]
set line_number 0
foreach line [split [read $list_file] "\n"] {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 2} {
        error "eco_connect: line $line_number names no pin: '$line'"
    }
    set inst_name [lindex $words 0]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_connect: line $line_number: no instance $inst_name"
    }
    foreach word [lrange $words 1 end] {
        if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $word -> pin net_name]} {
            error "eco_connect: line $line_number: cannot read '$word'"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco_connect: line $line_number: $inst_name ([[$inst getMaster] getName]) has no pin $pin"
        }
        if {[info exists listed($inst_name/$pin)]} {
            error "eco_connect: line $line_number: $inst_name/$pin is listed again"
        }
        set listed($inst_name/$pin) $line_number
        lappend connections [list $line_number $inst $iterm $net_name]
    }
}
close $list_file
puts "eco_connect: read [llength $connections] pin connections from $::env(GATE_LIST)"

# Check every connection before editing
# A spare input must sit on its own group's tie net, a spare output must be
# free, and a net that is not new must exist in release 1.4.
set new_nets {}
foreach connection $connections {
    lassign $connection line_number inst iterm net_name
    set inst_name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    set old_net [$iterm getNet]
    set old_name [expr {$old_net eq "NULL" ? "" : [$old_net getName]}]
    if {[string match eco_* $net_name]} {
        if {[$block findNet $net_name] ne "NULL"} {
            error "eco_connect: line $line_number: the new net $net_name already exists"
        }
        if {$net_name ni $new_nets} {
            lappend new_nets $net_name
        }
    } elseif {[$block findNet $net_name] eq "NULL"} {
        error "eco_connect: line $line_number: no net $net_name"
    }
    if {[regexp {^(spare_c\d\dr\d\d)_} $inst_name -> group] && $old_name ne $net_name} {
        if {[$iterm isOutputSignal]} {
            if {$old_net ne "NULL"} {
                error "eco_connect: line $line_number: the spare output $inst_name/$pin already drives $old_name"
            }
        } elseif {$old_name ni [list ${group}_high ${group}_low]} {
            error "eco_connect: line $line_number: the spare input $inst_name/$pin is on $old_name, not on a tie net of $group"
        }
    }
}

# Reconnect the pins
# The spare cells and tie nets carry dont-touch marks, which also refuse
# connection edits, so each mark is lifted for the edit and set again.
set touched {}
set marked {}
foreach connection $connections {
    lassign $connection line_number inst iterm net_name
    set old_net [$iterm getNet]
    if {$old_net ne "NULL" && [$old_net getName] eq $net_name} {
        puts "eco_connect: [$inst getName]/[[$iterm getMTerm] getName] stays on $net_name"
        continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend marked $inst
    }
    foreach item [list $old_net $net] {
        if {$item ne "NULL" && [$item isDoNotTouch]} {
            $item setDoNotTouch 0
            lappend marked $item
        }
    }
    if {$old_net ne "NULL"} {
        $iterm disconnect
        if {[$old_net getName] ni $touched} {
            lappend touched [$old_net getName]
        }
    }
    $iterm connect $net
    if {$net_name ni $touched} {
        lappend touched $net_name
    }
    puts [format "eco_connect: %s/%s  %s -> %s" [$inst getName] [[$iterm getMTerm] getName] \
        [expr {$old_net eq "NULL" ? "(open)" : [$old_net getName]}] $net_name]
}
foreach item $marked {
    $item setDoNotTouch 1
}

# Check drivers and loads
# Every net that a listed pin joins must end with one driver and a load.
# An old net may lose its last load, and is reported.
foreach name $touched {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1} {
        error "eco_connect: $name has $drivers drivers"
    }
    if {$loads == 0} {
        if {$name in $new_nets} {
            error "eco_connect: the new net $name has no load"
        }
        puts "eco_connect: $name keeps its driver and no load"
    }
}

# Remove the wiring of every touched net
# Old and new nets lose their wires and guides alike. The change's router
# session routes each of them again whole.
set destroyed 0
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
    $net clearGuides
    $net setWireOrdered 0
}
puts "eco_connect: [llength $touched] touched nets, [llength $new_nets] of them new, $destroyed wires removed"

# Write the touched nets and the patched layout
set touched_file [open $::env(TOUCHED_FILE) w]
foreach name $touched {
    puts $touched_file $name
    puts "eco_connect: touched $name"
}
close $touched_file
# Record the dont-touch marks
# DEF does not carry them, and the layout that is read back from the
# spliced DEF takes them from this list.
set marks_file [open $::env(MARKS_FILE) w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $marks_file "inst [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $marks_file "net [$net getName]"
    }
}
close $marks_file

write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
puts "eco_connect: wrote $::env(OUT_ODB) and $::env(OUT_DEF)"
