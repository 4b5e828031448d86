# Routed cells by class

proc fail_check {message} {
    puts "cell_classes: $message"
    puts "cell_classes: FAIL, the check could not run"
    exit 1
}

foreach name {ODB_FILE SYNTH_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_check "$name is not set"
    }
    if {![file readable $::env($name)]} {
        fail_check "cannot read $name $::env($name)"
    }
}

# Write the instance names of a stage
# The repair step of a flow-added cell is the first stage whose database
# holds its name, and only one database can be read in a run.
if {[info exists ::env(NAMES_FILE)] && $::env(NAMES_FILE) ne ""} {
    read_db $::env(ODB_FILE)
    set names [open $::env(NAMES_FILE) w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $names [$inst getName]
    }
    close $names
    puts "cell_classes: wrote the instance names of $::env(ODB_FILE)"
    exit 0
}

# Read the synthesized names
# The netlist escapes a name with brackets, and the database keeps the
# brackets escaped.
set synthesized [dict create]
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+(\S+_ASAP7_75t_\S+|fakeram\S*)\s+\\?(\S+)\s+\($} $line -> master name]} {
        dict set synthesized [string map {\[ \\\[ \] \\\]} $name] $master
    }
}
close $netlist
if {[dict size $synthesized] == 0} {
    fail_check "no cell found in $::env(SYNTH_NETLIST)"
}
puts "cell_classes: [dict size $synthesized] cells in $::env(SYNTH_NETLIST)"

# Read the stage names
set stages {}
set first_stage [dict create]
if {[info exists ::env(STAGE_NAMES)]} {
    foreach entry $::env(STAGE_NAMES) {
        if {![regexp {^([a-z]+)=(.+)$} $entry -> stage path] || ![file readable $path]} {
            fail_check "cannot read the stage names $entry"
        }
        lappend stages $stage
        set file [open $path]
        foreach name [split [read -nonewline $file] \n] {
            if {![dict exists $first_stage $name]} {
                dict set first_stage $name $stage
            }
        }
        close $file
        puts "cell_classes: names of the $stage stage from $path"
    }
}

if {[catch {read_db $::env(ODB_FILE)} message]} {
    fail_check "cannot read $::env(ODB_FILE): $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set insts [$block getInsts]
puts "cell_classes: read $::env(ODB_FILE) with [llength $insts] instances"

# Find the SRAM clock gates
set sram_gates [dict create]
foreach inst $insts {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_net [[$inst findITerm clk] getNet]
    set gate [expr {$clock_net eq "NULL" ? "NULL" : [$clock_net getFirstOutput]}]
    if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
        fail_check "the clock pin of [$inst getName] is not driven by a clock gate"
    }
    dict set sram_gates [[$gate getInst] getName] 1
}
puts "cell_classes: [dict size $sram_gates] SRAM clock gates"

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Tell a buffer that a tie cell drives
# The repair puts one behind a tie cell whose row is too far from a macro pin.
proc tied_buffer {inst} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# Find where a hold chain ends
# The net is followed forward through buffers to the first loads that are
# not buffers. A chain that reaches several kinds of load takes the one
# that asks most of it: a macro, then a D pin or logic input, then SI.
proc chain_end {inst} {
    global sram_gates
    set kinds {}
    set queue [list $inst]
    set seen [dict create]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net [[$current findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            lappend kinds port
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_buffer $load]} {
                if {![dict exists $seen [$load getName]]} {
                    dict set seen [$load getName] 1
                    lappend queue $load
                }
            } elseif {[[$load getMaster] isBlock]} {
                lappend kinds macro
            } elseif {$pin eq "ENA" && [dict exists $sram_gates [$load getName]]} {
                lappend kinds macro
            } elseif {$pin eq "SI"} {
                lappend kinds si
            } else {
                lappend kinds logic
            }
        }
    }
    foreach kind {macro logic port si} {
        if {$kind in $kinds} {
            return $kind
        }
    }
    return none
}

# Attribute the unnamed synthesized logic to units
# Synthesis flattens the design, and a combinational cell keeps no unit in
# its name. Each one takes the unit of the nearest register, macro or gate
# that its output reaches, found by a walk back from every such input at
# once. Flow-added cells are walked through but not counted.
set unit_of [dict create]
set queue {}
foreach inst $insts {
    set name [$inst getName]
    if {![dict exists $synthesized $name] || [string index $name 0] eq "_"} {
        continue
    }
    set unit [lindex [split $name .] 0]
    dict set unit_of $name $unit
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK clk SI SE}} {
            lappend queue [list [$iterm getNet] $unit]
        }
    }
}
set visited [dict create]
set head 0
while {$head < [llength $queue]} {
    lassign [lindex $queue $head] net unit
    incr head
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $visited $name] || [dict exists $unit_of $name]} {
        continue
    }
    dict set visited $name 1
    if {[dict exists $synthesized $name]} {
        dict set unit_of $name $unit
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [list [$iterm getNet] $unit]
        }
    }
}
unset queue
puts "cell_classes: [dict size $unit_of] synthesized cells placed in a unit"

# Sort every cell
# A flow-added cell is known by its name, given by the step that made it.
# A repair cell also takes the stage that added it.
set count [dict create]
set area [dict create]
set unknown {}
set done 0
set spare_flops 0
foreach inst $insts {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set size [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    set class ""
    if {[regexp {^(FILLER|DECAP)} $master]} {
        set class "fill and decap"
    } elseif {[string match TAPCELL* $master]} {
        set class "taps"
    } elseif {[[$inst getMaster] isBlock]} {
        set class "macros"
    } elseif {[string match spare_* $name]} {
        set class "spare cells"
        if {[string match SDF* $master]} {
            incr spare_flops
        }
    } elseif {[dict exists $synthesized $name]} {
        set input [$inst findITerm A]
        set source [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput]}]
        if {[string match SDF* $master]} {
            set class "scan flops"
        } elseif {[string match INV* $master] && $source ne "NULL" && [[$source getMTerm] getName] eq "QN"} {
            set class "flop output inverters"
        } elseif {[dict exists $unit_of $name]} {
            set class "logic [dict get $unit_of $name]"
        } else {
            set class "logic (port paths)"
        }
    } elseif {[regexp {^(clkbuf_|sram_clock_buffer|sram_clock_delay|cfg_clock_delay)} $name]} {
        set class "clock tree"
    } elseif {[regexp {^(input|output|port_buffer)[0-9]+$} $name] || [regexp {^scan_(in_buffer|out_gate|out_buffer)_[0-9]+$} $name]} {
        set class "port cells"
    } elseif {[regexp {^macro_hold[0-9]+$} $name]} {
        set class "hold at macros"
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        switch [chain_end $inst] {
            macro {set class "hold at macros"}
            logic {set class "hold at D and logic"}
            si {set class "hold at SI"}
            port {set class "hold at ports"}
            default {set class ""}
        }
    } elseif {[regexp {^(rebuffer|load_slew|remap)[0-9]+$} $name -> kind]} {
        set class "repair $kind"
    } elseif {[string match TIE* $master]} {
        set class "repair tie"
    } elseif {[string match BUF* $master] && [tied_buffer $inst]} {
        set class "repair tie"
    }
    if {$class eq ""} {
        lappend unknown "$name ($master)"
        continue
    }
    if {[string match "repair *" $class] && [llength $stages]} {
        if {![dict exists $first_stage $name]} {
            lappend unknown "$name ($master), in no stage database"
            continue
        }
        append class ", [dict get $first_stage $name]"
    }
    dict incr count $class
    dict set area $class [expr {[dict exists $area $class] ? [dict get $area $class] + $size : $size}]
    if {[incr done] % 25000 == 0} {
        puts "cell_classes: $done cells sorted"
    }
}

# Print the table
# The routed count leaves out the macros, the taps and the fill, as the
# clock tree stage counts its cells.
set order {}
foreach class [lsort [dict keys $count]] {
    if {[string match "logic *" $class]} {
        lappend order $class
    }
}
lappend order "flop output inverters" "scan flops" "clock tree"
foreach class [lsort [dict keys $count]] {
    if {[string match "repair *" $class]} {
        lappend order $class
    }
}
lappend order "hold at SI" "hold at D and logic" "hold at ports" "hold at macros" "port cells" "spare cells"
set routed 0
set routed_area 0.0
set synthesized_count 0
puts [format "%-34s %8s %11s" class cells "area um2"]
foreach class $order {
    if {![dict exists $count $class]} {
        continue
    }
    puts [format "%-34s %8d %11.1f" $class [dict get $count $class] [dict get $area $class]]
    incr routed [dict get $count $class]
    set routed_area [expr {$routed_area + [dict get $area $class]}]
    if {[string match "logic *" $class] || $class in {"flop output inverters" "scan flops"}} {
        incr synthesized_count [dict get $count $class]
    }
}
puts [format "%-34s %8d %11.1f" "routed cells, without taps" $routed $routed_area]
foreach class {"taps" "fill and decap" "macros"} {
    if {[dict exists $count $class]} {
        puts [format "%-34s %8d %11.1f" $class [dict get $count $class] [dict get $area $class]]
    }
}
set synthesized_cells [expr {[dict size $synthesized] - [dict get $count macros]}]
puts "cell_classes: $synthesized_count of the $synthesized_cells synthesized cells are left, [expr {$routed - $synthesized_count}] cells were added"
if {[dict exists $count "spare cells"]} {
    puts "cell_classes: [dict get $count {spare cells}] spare cells, $spare_flops of them scan flops outside the scan flops class"
}

# Verdict
if {[llength $unknown] > 0} {
    puts "cell_classes: [llength $unknown] cells fit no class"
    foreach entry [lrange $unknown 0 9] {
        puts "cell_classes:   $entry"
    }
    puts "cell_classes: FAIL"
    exit 1
}
puts "cell_classes: PASS"
