# Release 1.5 routing of the touched nets

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Read the touched nets
set touched_file [open $::env(TOUCHED_FILE)]
set touched [regexp -all -inline {\S+} [read $touched_file]]
close $touched_file
if {[llength $touched] == 0} {
    error "eco_route: $::env(TOUCHED_FILE) lists no net"
}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: no net $name in $::env(DEF_FILE)"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco_route: the touched net $name still has wiring"
    }
    set is_touched($name) 1
}

# Hold every other net as special wiring
# The router moves ordinary wires of other nets to make way, even fixed
# ones, but never special wiring. Each wire segment, patch and via of an
# untouched net becomes a special shape of its own net, and the net is
# marked special, so the router neither moves nor routes it.
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists is_touched([$net getName])]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        $shape_iterator begin $wire
        while {[$shape_iterator next $shape]} {
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set via_box [$via getBBox]
                set held [odb::dbSBox_create $special_wire $via \
                    [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}] NONE]
            } else {
                set held [odb::dbSBox_create $special_wire [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE]
            }
            set held_box [$held getBox]
            if {[$held_box xMin] != [$box xMin] || [$held_box yMin] != [$box yMin]
                || [$held_box xMax] != [$box xMax] || [$held_box yMax] != [$box yMax]} {
                error "eco_route: a held shape of [$net getName] moved"
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held_nets
}
puts "eco_route: held $held_nets nets as $held_shapes special shapes"

# Route the touched nets on M2 to the top layer
# M5 is the top unless a net cannot be routed below it.
set top_layer M5
if {[info exists ::env(ECO_TOP_LAYER)] && $::env(ECO_TOP_LAYER) ne ""} {
    set top_layer $::env(ECO_TOP_LAYER)
}
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
global_route -verbose
set route_options {}
if {[info exists ::env(ECO_ROUTE_OPTIONS)]} {
    set route_options $::env(ECO_ROUTE_OPTIONS)
}
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -output_drc $::env(DRC_FILE) -verbose 1 {*}$route_options

# Check that every touched net with a load is routed
set unrouted {}
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    error "eco_route: unrouted nets: $unrouted"
}
set antennas [check_antennas]
if {$antennas != 0} {
    error "eco_route: $antennas antenna violations"
}
puts "eco_route: no antenna violation"
if {[info exists ::env(ECO_WIRING_CHECK)] && $::env(ECO_WIRING_CHECK) ne ""} {
    source $::env(ECO_WIRING_CHECK)
} else {
    puts "eco_route: no wiring check is set, so opens are left to the rule check"
}

write_def $::env(OUT_DEF)
puts "eco_route: wrote $::env(OUT_DEF)"
