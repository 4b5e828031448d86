# Eider-RTT floorplan and scan check

set platform $::env(PLATFORM_DIR)
set root [file dirname [file dirname [file normalize [info script]]]]
set lefs [concat $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef [glob $platform/lef/fakeram*.lef]]
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set passed 0
set failed 0
proc verdict {ok what} {
    global passed failed
    if {$ok} {
        incr passed
        puts "check: pass  $what"
    } else {
        incr failed
        puts "check: FAIL  $what"
    }
}
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
proc summary {} {
    global passed failed
    puts "$passed passed, $failed failed"
    if {$failed} {
        exit 1
    }
    exit 0
}

# Spare cells
# The floorplan DEF is loaded into a second database, so that every spare
# group can be compared cell by cell with the layout under check.
set floor_db [odb::dbDatabase_create]
foreach lef $lefs {
    odb::read_lef $floor_db $lef
}
odb::read_def [$floor_db getTech] $::env(FLOORPLAN_DEF_FILE)
if {[$floor_db getChip] eq "NULL"} {
    verdict 0 "cannot read the floorplan DEF $::env(FLOORPLAN_DEF_FILE)"
    summary
}
set floor_block [[$floor_db getChip] getBlock]

# Read the tile table
set tiles_file [expr {[info exists ::env(SPARE_TILES)] ? $::env(SPARE_TILES) : "$root/flow/spare_tiles.txt"}]
set tiles [dict create]
set unread {}
if {[catch {open $tiles_file} channel]} {
    lappend unread "cannot open $tiles_file"
} else {
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^\s*(c\d+r\d+)\s+[\d.]+\s+[\d.]+\s+(\S+)\s*$} $line -> tile domains]
            || [dict exists $tiles $tile]} {
            lappend unread "line $number"
            continue
        }
        set domains [split $domains ,]
        if {[llength [lsearch -all -inline -not -regexp $domains {^clk_(core|cfg|isp)$}]] != 0} {
            lappend unread "line $number"
            continue
        }
        dict set tiles $tile $domains
    }
    close $channel
}
verdict [expr {[llength $unread] == 0 && [dict size $tiles] > 0}] \
    "the tile table lists [dict size $tiles] spare groups ([file tail $tiles_file]) [join $unread {, }]"

# List the cells of every group
# Each group holds the gates and ties below and two scan flops for each
# clock domain of its tile. NAND and AOI inputs are tied high, every other
# gate input and every flop D low.
set gate_kinds {inv INVx1 4 buf BUFx4 2 nand NAND2x1 6 nor NOR2x1 6 aoi AOI22x1 3 oai OAI22x1 3 xor XOR2x1 2 hold HB4xp67 2}
set flop_domains {core clk_core cfg clk_cfg isp clk_isp}
set kinds [dict create tiehi TIEHIx1 tielo TIELOx1]
foreach {kind cell count} $gate_kinds {
    dict set kinds $kind $cell
}
foreach {kind domain} $flop_domains {
    dict set kinds $kind SDFHx1
}
set expected_spares [dict create]
dict for {tile domains} $tiles {
    dict set expected_spares spare_${tile}_tiehi TIEHIx1_ASAP7_75t_L
    dict set expected_spares spare_${tile}_tielo TIELOx1_ASAP7_75t_L
    foreach {kind cell count} $gate_kinds {
        for {set index 0} {$index < $count} {incr index} {
            dict set expected_spares spare_${tile}_$kind$index ${cell}_ASAP7_75t_L
        }
    }
    foreach {kind domain} $flop_domains {
        if {$domain in $domains} {
            dict set expected_spares spare_${tile}_${kind}0 SDFHx1_ASAP7_75t_L
            dict set expected_spares spare_${tile}_${kind}1 SDFHx1_ASAP7_75t_L
        }
    }
}

# Read the ECO cell list
# Cells that a metal-only ECO uses may have their inputs off the tie nets
# and their outputs connected in the layout under check, never at the
# floorplan.
set eco_cells [dict create]
if {[info exists ::env(SPARE_ECO_CELLS)] && $::env(SPARE_ECO_CELLS) ne ""} {
    if {[catch {open $::env(SPARE_ECO_CELLS)} channel]} {
        verdict 0 "cannot read the ECO cell list $::env(SPARE_ECO_CELLS)"
    } else {
        foreach name [regexp -all -inline {\S+} [read $channel]] {
            dict set eco_cells $name 1
        }
        close $channel
        puts "check: note  [dict size $eco_cells] spare cells of the ECO list may be connected in the layout"
    }
}

# Follow a net back through buffers, inverters and clock gates to a port
# The result is the port and the number of inverters on the way, or empty.
proc port_behind {net} {
    set inverters 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inverters]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
            return ""
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inverters
        }
        set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
    }
    return ""
}

# Follow a scan output forward through buffers and end gates
# The result is the next scan flop or scan_out port, or empty.
proc chain_next {inst} {
    set queue [list [[$inst findITerm QN] getNet]]
    set seen [dict create]
    while {[llength $queue] && [dict size $seen] < 32} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {![$iterm isInputSignal] || $load eq $inst} {
                continue
            }
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return [$load getName]
            }
            if {[regexp {^(BUF|HB|INV|AND)} $master]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return ""
}

# Hold one layout to the spare rules
# The floorplan is checked as created, and the layout under check also
# against the floorplan's placement of every spare cell.
proc check_spares {block label reference} {
    global expected_spares tiles kinds eco_cells
    set counts [dict create]
    set found [dict create]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            dict set found [$inst getName] $inst
        }
    }

    # Count the groups and their cells
    set missing {}
    set extra {}
    set resized {}
    dict for {name master} $expected_spares {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[[[dict get $found $name] getMaster] getName] ne $master} {
            lappend resized "$name [[[dict get $found $name] getMaster] getName]"
        }
    }
    set groups [dict create]
    dict for {name inst} $found {
        if {![dict exists $expected_spares $name]} {
            lappend extra $name
        }
        if {[regexp {^spare_(c\d+r\d+)_([a-z]+?)\d*$} $name -> tile kind]} {
            dict incr counts $kind
            dict set groups $tile 1
        } else {
            dict incr counts other
        }
    }
    set bare [lmap tile [dict keys $tiles] {expr {[dict exists $groups $tile] ? [continue] : $tile}}]
    verdict [expr {[llength $bare] == 0}] "$label: every listed tile has its spare group [lrange $bare 0 9]"
    verdict [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
        "$label: every group holds exactly its cells ([dict size $found] spare cells, [llength $missing] missing, [llength $extra] extra) [lrange [concat $missing $extra] 0 9]"
    verdict [expr {[llength $resized] == 0}] "$label: every spare cell has its own master [lrange $resized 0 9]"

    # Compare the placement with the floorplan
    set unfixed [lmap name [dict keys $found] {expr {[[dict get $found $name] isFixed] ? [continue] : $name}}]
    verdict [expr {[llength $unfixed] == 0}] "$label: every spare cell is fixed [lrange $unfixed 0 9]"
    if {$reference ne ""} {
        set moved {}
        foreach inst [$reference getInsts] {
            set name [$inst getName]
            if {![string match spare_* $name] || ![dict exists $found $name]} {
                continue
            }
            set other [dict get $found $name]
            if {[[$inst getMaster] getName] ne [[$other getMaster] getName]
                || [$inst getLocation] ne [$other getLocation] || [$inst getOrient] ne [$other getOrient]} {
                lappend moved $name
            }
        }
        verdict [expr {[llength $moved] == 0}] "$label: every spare cell keeps its floorplan master, place and orientation [lrange $moved 0 9]"
    }

    # Check the ties and the gate inputs and outputs
    set off_tie {}
    set tie_faults {}
    set driven {}
    set allowed [expr {$reference ne "" ? $eco_cells : {}}]
    dict for {tile domains} $tiles {
        foreach {level tie pin} {high tiehi H low tielo L} {
            set tie_net($level) NULL
            if {![dict exists $found spare_${tile}_$tie]} {
                continue
            }
            set tie_net($level) [[[dict get $found spare_${tile}_$tie] findITerm $pin] getNet]
            if {$tie_net($level) eq "NULL"} {
                lappend tie_faults "spare_${tile}_$tie has no output net"
                continue
            }
            foreach bterm [$tie_net($level) getBTerms] {
                lappend tie_faults "[$tie_net($level) getName] reaches port [$bterm getName]"
            }
            foreach iterm [$tie_net($level) getITerms] {
                set name [[$iterm getInst] getName]
                set pin_name [[$iterm getMTerm] getName]
                if {$name eq "spare_${tile}_$tie" || [dict exists $allowed $name]} {
                    continue
                }
                set kind ""
                regexp "^spare_${tile}_(\[a-z\]+?)\\d*\$" $name -> kind
                if {![dict exists $kinds $kind] || $kind in {tiehi tielo} || [$iterm isOutputSignal]
                    || ($kind in {nand aoi} ? "high" : "low") ne $level
                    || ([dict get $kinds $kind] eq "SDFHx1" && $pin_name ne "D")} {
                    lappend tie_faults "[$tie_net($level) getName] reaches $name/$pin_name"
                }
            }
        }
        foreach name [dict keys $found spare_${tile}_*] {
            regexp {^spare_c\d+r\d+_([a-z]+?)\d*$} $name -> kind
            if {$kind in {tiehi tielo} || [dict exists $allowed $name]} {
                continue
            }
            set inst [dict get $found $name]
            set level [expr {$kind in {nand aoi} ? "high" : "low"}]
            foreach iterm [$inst getITerms] {
                set pin_name [[$iterm getMTerm] getName]
                if {[dict get $kinds $kind] eq "SDFHx1"} {
                    if {$pin_name eq "D" && [$iterm getNet] ne $tie_net(low)} {
                        lappend off_tie $name/D
                    }
                    continue
                }
                if {[$iterm isInputSignal] && ($tie_net($level) eq "NULL" || [$iterm getNet] ne $tie_net($level))} {
                    lappend off_tie $name/$pin_name
                } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                        lappend driven $name/$pin_name
                    }
                }
            }
        }
    }
    verdict [expr {[llength $off_tie] == 0}] "$label: every spare gate input and flop D is on its group's tie net [lrange $off_tie 0 9]"
    verdict [expr {[llength $tie_faults] == 0}] "$label: every tie net has its tie cell as only driver and its own group as only loads [lrange $tie_faults 0 9]"
    verdict [expr {[llength $driven] == 0}] "$label: no spare gate output is connected [lrange $driven 0 9]"

    # Check the spare flops
    # The chains are taken as stitched when most design scan flops no
    # longer have SI on their own QN.
    set looped 0
    set design_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            incr design_flops
            set si [[$inst findITerm SI] getNet]
            if {$si ne "NULL" && $si eq [[$inst findITerm QN] getNet]} {
                incr looped
            }
        }
    }
    set stitched [expr {2 * $looped < $design_flops}]
    puts "check: note  $label: $looped of $design_flops design scan flops have SI on their own QN, so the chains are [expr {$stitched ? "stitched" : "not stitched"}]"
    set scan_faults {}
    set clock_faults {}
    set chain_faults {}
    set flops 0
    foreach name [dict keys $found] {
        if {![regexp {^spare_c\d+r\d+_(core|cfg|isp)\d$} $name -> kind]} {
            continue
        }
        incr flops
        set inst [dict get $found $name]
        lassign [port_behind [[$inst findITerm SE] getNet]] port inverters
        if {$port ne "scan_en" || $inverters % 2} {
            lappend scan_faults $name
        }
        set domain [dict get {core clk_core cfg clk_cfg isp clk_isp} $kind]
        lassign [port_behind [[$inst findITerm CLK] getNet]] port inverters
        if {$port ne $domain || $inverters % 2} {
            lappend clock_faults "$name ([expr {$port eq "" ? "no port" : $port}], $inverters inverters)"
        }
        set looped_back [expr {[[$inst findITerm SI] getNet] ne "NULL" && [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]}]
        if {!$stitched && !$looped_back} {
            lappend chain_faults "$name SI is not on its QN"
        } elseif {$stitched && $looped_back} {
            lappend chain_faults "$name SI is still on its QN"
        } elseif {$stitched && [chain_next $inst] eq ""} {
            lappend chain_faults "$name QN reaches no SI or scan_out"
        }
    }
    verdict [expr {[llength $scan_faults] == 0}] "$label: every spare flop has SE on scan_en through buffers or inverter pairs [lrange $scan_faults 0 9]"
    verdict [expr {[llength $clock_faults] == 0}] "$label: every spare flop is clocked from its domain's port without inversion [lrange $clock_faults 0 9]"
    verdict [expr {[llength $chain_faults] == 0}] \
        "$label: every spare flop [expr {$stitched ? "is on a chain" : "has SI on its own QN"}] ($flops flops) [lrange $chain_faults 0 9]"
    return $counts
}

set floor_counts [check_spares $floor_block floorplan ""]
set layout_counts [check_spares $block layout $floor_block]

# Print the cells by kind
set area_of [dict create]
foreach name [dict keys $expected_spares] {
    set master [[ord::get_db] findMaster [dict get $expected_spares $name]]
    regexp {^spare_c\d+r\d+_([a-z]+?)\d*$} $name -> kind
    dict set area_of $kind [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "%-6s %-9s %8s %9s %8s %10s" kind cell expected floorplan layout "area um2"]
set totals {0 0 0 0.0}
foreach kind [concat [dict keys $kinds] other] {
    set want 0
    foreach name [dict keys $expected_spares] {
        if {[regexp "^spare_c\\d+r\\d+_$kind\\d*\$" $name]} {
            incr want
        }
    }
    set floor_count [expr {[dict exists $floor_counts $kind] ? [dict get $floor_counts $kind] : 0}]
    set layout_count [expr {[dict exists $layout_counts $kind] ? [dict get $layout_counts $kind] : 0}]
    if {$kind eq "other" && $floor_count + $layout_count == 0} {
        continue
    }
    set area [expr {[dict exists $area_of $kind] ? $want * [dict get $area_of $kind] : 0.0}]
    puts [format "%-6s %-9s %8d %9d %8d %10.2f" $kind [expr {$kind eq "other" ? "" : [dict get $kinds $kind]}] \
        $want $floor_count $layout_count $area]
    lassign $totals total_want total_floor total_layout total_area
    set totals [list [expr {$total_want + $want}] [expr {$total_floor + $floor_count}] \
        [expr {$total_layout + $layout_count}] [expr {$total_area + $area}]]
}
puts [format "%-6s %-9s %8d %9d %8d %10.2f" total "" {*}$totals]

if {[info exists ::env(SPARES_ONLY)] && $::env(SPARES_ONLY) eq "1"} {
    summary
}

# Outline
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
verdict [expr {abs($die_width / $die_height - 2.0) < 0.01}] \
    "outline is 2:1 with the long edge south ([format %.3f $die_width] x [format %.3f $die_height] um)"

# Starting utilization
# The netlist at the floorplan, with its scan flops and before taps, the
# spare groups and the macros at their LEF footprint fill at most 62% of the
# core, and would fill more than 62% of the next smaller outline by the
# sizing rule: eight rows fewer, 2.16 um from core to die on every side, a
# die twice as wide as it is tall.
set start_area 0.0
set start_cells 0
set start_spare_area 0.0
set start_spares 0
set taps 0
foreach inst [$floor_block getInsts] {
    set cell [$inst getMaster]
    if {[$cell getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$cell getName]]} {
        incr taps
        continue
    }
    set area [expr {[um [$cell getWidth]] * [um [$cell getHeight]]}]
    set start_area [expr {$start_area + $area}]
    incr start_cells
    if {[string match spare_* [$inst getName]]} {
        set start_spare_area [expr {$start_spare_area + $area}]
        incr start_spares
    }
}
verdict [expr {$start_cells > 0}] "the floorplan holds $start_cells cells and macros ($taps taps left out)"
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set rows [expr {round($core_height / 0.27)}]
set smaller_height [expr {($rows - 8) * 0.27}]
set smaller_area [expr {(2 * ($smaller_height + 4.32) - 4.32) * $smaller_height}]
set start [expr {$start_area / $core_area}]
set smaller_start [expr {$start_area / $smaller_area}]
verdict [expr {$start_spares > 0 && $start_spares == [dict size $expected_spares]}] [format \
    "the measure counts %d of the %d spare cells (%.1f um2, %.2f%% of the core)" \
    $start_spares [dict size $expected_spares] $start_spare_area [expr {100 * $start_spare_area / $core_area}]]
verdict [expr {$start <= 0.62}] [format "netlist and macros fill %.2f%% of the core at the floorplan (%.1f of %.1f um2, %d rows), at most 62%%" \
    [expr {100 * $start}] $start_area $core_area $rows]
verdict [expr {$smaller_start > 0.62}] [format "they would fill %.2f%% of the next smaller outline (%d rows, %.1f um2), over 62%%" \
    [expr {100 * $smaller_start}] [expr {$rows - 8}] $smaller_area]

# Utilization after placement, reported only
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "check: note  placed cells, taps and macros fill %.1f%% of the core" [expr {100 * $cell_area / $core_area}]]

# Macros
set orientations {}
foreach inst $macros {
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
        lappend orientations "[$inst getName] $orientation"
    }
}
verdict [expr {[llength $macros] == 24}] "24 macros ([llength $macros] found)"
verdict [expr {[llength $orientations] == 0}] "every macro is R0 or MY [join $orientations {, }]"
set unfixed [lmap inst $macros {expr {[$inst getPlacementStatus] eq "FIRM" ? [continue] : [$inst getName]}}]
verdict [expr {[llength $unfixed] == 0}] "every macro is fixed $unfixed"
set bare [lmap inst $macros {expr {[$inst getHalo] ne "NULL" ? [continue] : [$inst getName]}}]
verdict [expr {[llength $bare] == 0}] "every macro has a halo $bare"

# Keep-outs
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict [expr {[llength $intruders] == 0}] "no cell stands in a macro or its halo [lrange $intruders 0 4]"

# Macro rows
set north [$core yMax]
set flush [lmap inst $macros {
    lassign [$inst getLocation] x y
    expr {$y + [[$inst getMaster] getHeight] == $north ? [$inst getName] : [continue]}
}]
set north_row [lsort -command {apply {{a b} {
    expr {[lindex [[[ord::get_db_block] findInst $a] getLocation] 0] - [lindex [[[ord::get_db_block] findInst $b] getLocation] 0]}
}}} $flush]
set row_masters [lmap name $north_row {[[$block findInst $name] getMaster] getName}]
set expected_row {fakeram7_256x32 fakeram7_256x32 fakeram7_64x256 fakeram7_64x256 fakeram7_256x32 fakeram7_256x32
    fakeram_256x128 fakeram_256x128 fakeram7_128x64 fakeram7_128x64 fakeram7_128x64 fakeram7_128x64}
verdict [expr {[join $row_masters] eq [join $expected_row]}] "north row west to east: line buffers, moments tables, line buffers, list pair, array"
set units [lmap name [lrange $north_row 0 7] {lindex [split $name .] 0}]
verdict [expr {$units eq {u_fe_l u_fe_l u_lab_l u_lab_r u_fe_r u_fe_r u_index u_index}}] "north row by unit: $units"
set array_columns {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        dict lappend array_columns [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
    }
}
set array_ok [expr {[dict size $array_columns] == 4}]
dict for {x ys} $array_columns {
    if {[llength $ys] != 4} {
        set array_ok 0
    }
}
set east_column [tcl::mathfunc::max {*}[dict keys $array_columns]]
set east_edge [expr {$east_column + [[[ord::get_db] findMaster fakeram7_128x64] getWidth]}]
verdict [expr {$array_ok && $east_edge == [$core xMax]}] "map and hash macros form a 4 x 4 array at the east edge"

# Pins
# Read the south-edge order from the interface document
set text [read [open $root/doc/interface.rst]]
set section [string range $text [string first "South-edge pin order" $text] end]
set section [string range $section 0 [string first "The west edge" $section]]
set expected_south {}
foreach {-> pins} [regexp -all -inline {\* - \d+ to \d+\s+- ([^*]+)} $section] {
    foreach {-> name low high} [regexp -all -inline {``([a-z_]+)(?:\[(\d+)\.\.(\d+)\])?``} $pins] {
        if {$low eq ""} {
            lappend expected_south $name
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend expected_south "${name}\[$bit\]"
            }
        }
    }
}
set edges {south {} west {} north {} east {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box yMin] == [$die yMin]} {
                dict lappend edges south [list $x [$bterm getName] $layer]
            } elseif {[$box xMin] == [$die xMin]} {
                dict lappend edges west [list $y [$bterm getName] $layer]
            } elseif {[$box yMax] == [$die yMax]} {
                dict lappend edges north [list $x [$bterm getName] $layer]
            } else {
                dict lappend edges east [list $y [$bterm getName] $layer]
            }
        }
    }
}
set south [lsort -integer -index 0 [dict get $edges south]]
set south_names [lmap pin $south {lindex $pin 1}]
verdict [expr {[llength $expected_south] == 288}] "the interface document lists 288 south pins ([llength $expected_south])"
verdict [expr {$south_names eq $expected_south}] "south pins stand in the interface document's order"
set pitches [lsort -unique [lmap a [lrange $south 0 end-1] b [lrange $south 1 end] {expr {[lindex $b 0] - [lindex $a 0]}}]]
verdict [expr {[llength $pitches] == 1}] "south pins stand at one pitch ([join [lmap p $pitches {um $p}] {, }] um)"
verdict [expr {[lsort -unique [lmap pin $south {lindex $pin 2}]] eq "M5"}] "south pins are on M5"
set west_names [lmap pin [dict get $edges west] {lindex $pin 1}]
set west_stray [lmap name $west_names {expr {[regexp {^(cfg_|clk_|rst_|scan_|test_mode)} $name] ? [continue] : $name}}]
verdict [expr {[llength $west_stray] == 0 && [llength $west_names] == 146}] "west edge holds the configuration, clock, reset and scan pins"
set stray_pins [lmap pin [concat [dict get $edges north] [dict get $edges east]] {lindex $pin 1}]
verdict [expr {[llength $stray_pins] == 0}] "north and east edges carry no pins $stray_pins"
set unfixed_pins [lmap bterm [$block getBTerms] {expr {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "FIRM" ? [continue] : [$bterm getName]}}]
verdict [expr {[llength $unfixed_pins] == 0}] "every pin is fixed"

# Pin registers
# The registers are found from the ports again, by the rule that the
# placement script follows, and measured from the centre of the pin to the
# centre of the cell along x and y. The bound is derived in the section Pin
# registers of the floorplan document. Bits 127:126 of every result beat
# are zero, so those two outputs are tied and have no register.
set pin_register_bound 2.94
set tied_outputs {res_tdata[126] res_tdata[127]}

proc cell_role {inst} {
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

# Find the cell that drives a net, through buffers and inverters
proc source_cell {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[cell_role $inst] ne "buffer"} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Find the registers behind an output, through at most one masking gate
proc output_sources {net} {
    set cell [source_cell $net]
    if {$cell eq ""} {
        return {}
    }
    switch [cell_role $cell] {
        register {
            return [list $cell]
        }
        tie {
            return tie
        }
        logic {
            set found {}
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set source [source_cell [$iterm getNet]]
                    if {$source ne "" && [cell_role $source] eq "register"} {
                        lappend found $source
                    }
                }
            }
            return $found
        }
    }
    return {}
}

# Find the registers and clock gates behind an input, each with its gate count
proc input_loads {net} {
    set found {}
    set seen {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net gates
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
            set role [cell_role $inst]
            if {$role eq "register"} {
                if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![dict exists $found $inst]} {
                    dict set found $inst $gates
                }
                continue
            }
            set next [expr {$role eq "logic" ? $gates + 1 : $gates}]
            if {$role eq "macro" || $next > 2} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $next]
                }
            }
        }
    }
    return $found
}

# Find the registers of each port
# A register that drives an output belongs to it, and any other to the
# input that reaches it through the fewest gates.
set interface_ports [lmap bterm [$block getBTerms] {
    expr {[regexp {^(res|ld|pix[lr])_} [$bterm getName]] ? $bterm : [continue]}
}]
set holder {}
set tied {}
set missing {}
foreach bterm $interface_ports {
    if {[$bterm getIoType] eq "OUTPUT"} {
        set found [output_sources [$bterm getNet]]
        if {$found eq "tie"} {
            lappend tied [$bterm getName]
            continue
        }
        if {[llength $found] == 0} {
            lappend missing [$bterm getName]
        }
        foreach inst $found {
            dict set holder $inst [list $bterm -1]
        }
    }
}
foreach bterm $interface_ports {
    if {[$bterm getIoType] eq "INPUT"} {
        set found [input_loads [$bterm getNet]]
        if {[dict size $found] == 0} {
            lappend missing [$bterm getName]
        }
        dict for {inst gates} $found {
            if {![dict exists $holder $inst] || [lindex [dict get $holder $inst] 1] > $gates} {
                dict set holder $inst [list $bterm $gates]
            }
        }
    }
}

# Measure each register from its pin
set groups {}
set held {}
dict for {inst claim} $holder {
    lassign $claim bterm gates
    dict set held [$bterm getName] 1
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set box [$inst getBBox]
    set distance [um [expr {abs([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0 \
        + abs([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0}]]
    regexp {^(res|ld|pix)} [$bterm getName] -> interface
    set group "$interface [expr {$gates < 0 ? "outputs" : "inputs"}]"
    dict lappend groups $group [list $distance [$inst getName] [$bterm getName]]
}
foreach bterm $interface_ports {
    set name [$bterm getName]
    if {![dict exists $held $name] && [lsearch -exact $tied $name] < 0 && [lsearch -exact $missing $name] < 0} {
        lappend missing $name
    }
}
# Hold each group to the bound
foreach group {{res outputs} {res inputs} {ld outputs} {ld inputs} {pix outputs} {pix inputs}} {
    if {![dict exists $groups $group]} {
        verdict 0 "$group: no pin register found"
        continue
    }
    set measured [lsort -real -decreasing -index 0 [dict get $groups $group]]
    lassign [lindex $measured 0] distance name port
    verdict [expr {$distance <= $pin_register_bound}] [format "%s: %d registers, worst %.3f um from its pin (%s at %s), at most %.2f um" \
        $group [llength $measured] $distance $name $port $pin_register_bound]
}
verdict [expr {[llength $missing] == 0}] "every port of the result stream, load port and pixel feeds has a register [lrange $missing 0 9]"
verdict [expr {[lsort $tied] eq [lsort $tied_outputs]}] "the tied outputs are exactly [join $tied_outputs {, }] ([join $tied {, }])"

# Density
# Every 20 um bin of free rows holds at most 65% cells.
set bin [expr {20 * $dbu}]
array set used {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
    set used($key) [expr {[info exists used($key)] ? $used($key) + [$box getDX] * [$box getDY] : double([$box getDX]) * [$box getDY]}]
}
array set room {}
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $bin + 1) * $bin}]} {
        set end [expr {min([$box xMax], ($x / $bin + 1) * $bin)}]
        set key "[expr {$x / $bin}],[expr {[$box yMin] / $bin}]"
        set room($key) [expr {[info exists room($key)] ? $room($key) + ($end - $x) * [$box dy] : double($end - $x) * [$box dy]}]
    }
}
set densest 0.0
set densest_bin ""
foreach key [array names used] {
    if {[info exists room($key)] && $room($key) > 0.25 * $bin * $bin} {
        set density [expr {$used($key) / $room($key)}]
        if {$density > $densest} {
            set densest $density
            set densest_bin $key
        }
    }
}
lassign [split $densest_bin ,] bin_x bin_y
verdict [expr {$densest <= 0.65}] \
    "densest 20 um bin holds [format %.1f [expr {100 * $densest}]]% (at [expr {$bin_x * 20}], [expr {$bin_y * 20}] um), at most 65%"

# Scan
set plain {}
set scan 0
set kept 0
set loose {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan
        foreach pin {SE SI} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                lappend loose "[$inst getName]/$pin"
            }
        }
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        if {[string match "u_rst_*" [$inst getName]]} {
            incr kept
        } else {
            lappend plain [$inst getName]
        }
    }
}
verdict [expr {[llength $plain] == 0 && $scan > 0}] "every flop but the reset synchronizer stages is a scan flop ($scan scan, $kept kept)"
verdict [expr {[llength $loose] == 0}] "every scan flop has SE and SI connected"

# Threshold voltage mix, without fill and decap cells
set cells 0
set fast 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor]} {
        incr cells
        if {$flavor eq "SL"} {
            incr fast
        }
    }
}
verdict [expr {$fast <= 0.25 * $cells}] "SLVT cells are [format %.1f [expr {100.0 * $fast / $cells}]]% of $cells, at most 25%"

# Flow settings
set settings [read [open $::env(FLOW_CONFIG)]]
verdict [regexp -line {^export MAX_ROUTING_LAYER = M7$} $settings] "signals are routed up to M7"
set signal_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        incr signal_wires
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
verdict [expr {$signal_wires == 0 && [dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
    "M8 and M9 carry the supplies and no signal ([join [lsort [dict keys $supply_layers]] { }])"

summary
