# Eider-RTT spare cell groups

# The floorplan stage sources this script after its dead-logic sweep and the
# scan swap, and creates the groups unplaced. The tap cell stage sources it
# again, once the macros and taps stand, and it then places every group on
# its tile and fixes it, before global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_table [file join [file dirname [file normalize [info script]]] spare_tiles.txt]

# Read the tiles
set tiles {}
set table_file [open $spare_table]
foreach line [split [read $table_file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^(c\d\dr\d\d)\s+([0-9.]+)\s+([0-9.]+)\s+(\S+)$} $line -> tile x y domains]} {
        error "spare_cells: cannot read the tile line '$line'"
    }
    lappend tiles [list $tile $x $y [split $domains ,]]
}
close $table_file
if {[llength $tiles] == 0} {
    error "spare_cells: $spare_table holds no tile"
}

# Group contents
# Kind, master and count. The scan flops follow, two for each clock domain
# of the tile.
set group_gates {
    inv   INVx1_ASAP7_75t_L   4
    buf   BUFx4_ASAP7_75t_L   2
    nand  NAND2x1_ASAP7_75t_L 6
    nor   NOR2x1_ASAP7_75t_L  6
    aoi   AOI22x1_ASAP7_75t_L 3
    oai   OAI22x1_ASAP7_75t_L 3
    xor   XOR2x1_ASAP7_75t_L  2
    hold  HB4xp67_ASAP7_75t_L 2
}
set flop_master SDFHx1_ASAP7_75t_L
set flops_per_domain 2
set domain_tags {clk_core core clk_cfg cfg clk_isp isp}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare_cells: the library has no $name"
    }
    return $master
}

set existing [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]

if {[llength $existing] == 0} {
    # Create each group
    # The gates' inputs are all tied, so every output is static. NAND and AOI
    # inputs go high and the rest low, to share the load between the ties.
    # Gates, ties and tie nets are marked so that no repair sizes, buffers
    # or removes them. The flops are left unmarked, because a marked flop
    # stops the clock tree builder.
    set scan_enable [[$block findBTerm scan_en] getNet]
    if {$scan_enable eq "NULL"} {
        error "spare_cells: scan_en drives no net"
    }
    set cell_count 0
    set flop_count 0
    foreach entry $tiles {
        lassign $entry tile x y domains
        set prefix spare_$tile

        set tie_high [odb::dbInst_create $block [spare_master TIEHIx1_ASAP7_75t_L] ${prefix}_tiehi]
        set tie_low [odb::dbInst_create $block [spare_master TIELOx1_ASAP7_75t_L] ${prefix}_tielo]
        set high [odb::dbNet_create $block ${prefix}_high]
        set low [odb::dbNet_create $block ${prefix}_low]
        [$tie_high findITerm H] connect $high
        [$tie_low findITerm L] connect $low
        $tie_high setDoNotTouch 1
        $tie_low setDoNotTouch 1
        incr cell_count 2

        foreach {kind name count} $group_gates {
            set master [spare_master $name]
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block $master ${prefix}_${kind}$index]
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    if {$kind in {nand aoi}} {
                        $iterm connect $high
                    } else {
                        $iterm connect $low
                    }
                }
                $inst setDoNotTouch 1
                incr cell_count
            }
        }

        # Create the tile's scan flops
        # Each flop is clocked by its domain's port net and joins the tree
        # and the chains like every other flop. SI stays on its own QN until
        # the chains are stitched.
        foreach domain $domains {
            if {![dict exists $domain_tags $domain]} {
                error "spare_cells: tile $tile names the unknown domain $domain"
            }
            set clock [[$block findBTerm $domain] getNet]
            if {$clock eq "NULL"} {
                error "spare_cells: the clock port $domain drives no net"
            }
            for {set index 0} {$index < $flops_per_domain} {incr index} {
                set name ${prefix}_[dict get $domain_tags $domain]$index
                set flop [odb::dbInst_create $block [spare_master $flop_master] $name]
                set output [odb::dbNet_create $block ${name}_qn]
                [$flop findITerm CLK] connect $clock
                [$flop findITerm D] connect $low
                [$flop findITerm SE] connect $scan_enable
                [$flop findITerm QN] connect $output
                [$flop findITerm SI] connect $output
                incr cell_count
                incr flop_count
            }
        }
        $high setDoNotTouch 1
        $low setDoNotTouch 1
    }
    puts "spare_cells: created [llength $tiles] groups, $cell_count cells, $flop_count of them scan flops"
    return
}

# Collect the free spans of every row
# Taps, end caps and macros are placed by now, and hard and soft placement
# blockages are kept clear. The first eight rows are left to the pin
# registers.
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set lowest_row [expr {[$core yMin] + 8 * $row_height}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $lowest_row} {
        lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set taken [dict create]
foreach entry $rows {
    dict set taken [lindex $entry 0] {}
}
proc add_span {rows_name taken_name x0 y0 x1 y1} {
    upvar $rows_name rows $taken_name taken
    foreach entry $rows {
        lassign $entry row rx0 ry0 rx1 ry1
        if {$y0 < $ry1 && $y1 > $ry0 && $x1 > $rx0 && $x0 < $rx1} {
            dict lappend taken $row [list $x0 $x1]
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        add_span rows taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    add_span rows taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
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

# Place each group around its wanted point
# Cells go widest first to the free site whose centre lies nearest the
# point, so a group packs into a few abutting rows. Rows more than eight
# away are not searched, which keeps a group within its tile.
set search_rows 8
set placed 0
set group_members [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(c\d\dr\d\d)_} [$inst getName] -> tile]} {
        dict lappend group_members $tile [list $inst [[$inst getMaster] getWidth]]
    }
}
foreach entry $tiles {
    lassign $entry tile x y domains
    set wanted_x [expr {round($x * $dbu)}]
    set wanted_y [expr {round($y * $dbu)}]
    if {![dict exists $group_members $tile]} {
        error "spare_cells: group $tile has no cells"
    }
    set members [dict get $group_members $tile]
    foreach member [lsort -integer -decreasing -index 1 $members] {
        lassign $member inst width
        set choice ""
        foreach row_entry $rows {
            lassign $row_entry row x0 y0 x1 y1
            if {abs(($y0 + $y1) / 2 - $wanted_y) > $search_rows * $row_height} {
                continue
            }
            set site [[$row getSite] getWidth]
            set x [nearest_free [dict get $taken $row] $x0 $x1 $site $width [expr {$wanted_x - $width / 2}]]
            if {$x eq ""} {
                continue
            }
            set distance [expr {abs($x + $width / 2 - $wanted_x) + abs(($y0 + $y1) / 2 - $wanted_y)}]
            if {$choice eq "" || $distance < [lindex $choice 0]} {
                set choice [list $distance $row $x $y0]
            }
        }
        if {$choice eq ""} {
            error "spare_cells: no free site near the point of group $tile for [$inst getName]"
        }
        lassign $choice distance row x row_y
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus LOCKED
        dict lappend taken $row [list $x [expr {$x + $width}]]
        incr placed
    }
}
puts "spare_cells: placed and fixed $placed cells in [llength $tiles] groups"
