# Eider-RTT pin plan

# Expand a bus into its bits, lowest first
proc bus_bits {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "${name}\[$bit\]"
    }
    return $bits
}

# South edge, west to east, in the vision interconnect's order
set south_pins [concat \
    {pixl_tvalid pixl_tready pixl_tuser pixl_tlast pixr_tvalid pixr_tready pixr_tuser pixr_tlast} \
    [bus_bits pixl_tdata 0 9] [bus_bits pixr_tdata 0 9] \
    [bus_bits pixl_tdata 10 19] [bus_bits pixr_tdata 10 19] \
    {res_tvalid res_tready res_tuser res_tlast} \
    [bus_bits res_tdata 0 127] \
    [bus_bits pixl_tdata 20 29] [bus_bits pixr_tdata 20 29] \
    [bus_bits pixl_tdata 30 39] [bus_bits pixr_tdata 30 39] \
    {ld_valid ld_ready ld_first ld_last} \
    [bus_bits ld_data 0 63]]

# West edge, south to north
set west_pins [concat \
    {scan_en test_mode} [bus_bits scan_in 0 15] [bus_bits scan_out 0 15] \
    {rst_core_n rst_cfg_n rst_isp_n} \
    {clk_core clk_cfg clk_isp} \
    [bus_bits cfg_awaddr 0 11] {cfg_awvalid cfg_awready} \
    [bus_bits cfg_wdata 0 31] [bus_bits cfg_wstrb 0 3] {cfg_wvalid cfg_wready} \
    [bus_bits cfg_bresp 0 1] {cfg_bvalid cfg_bready} \
    [bus_bits cfg_araddr 0 11] {cfg_arvalid cfg_arready} \
    [bus_bits cfg_rdata 0 31] [bus_bits cfg_rresp 0 1] {cfg_rvalid cfg_rready}]

# Read the die
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# Check that every port has a place and every place a port
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set planned [concat $south_pins $west_pins]
foreach name $ports {
    if {[lsearch -exact $planned $name] < 0} {
        error "pins: port $name has no place in the pin plan"
    }
}
foreach name $planned {
    if {[lsearch -exact $ports $name] < 0} {
        error "pins: planned pin $name is not a port of the design"
    }
}

# Place the south row on M5, centred
# The pitch is 21 M5 tracks (1.008 um), so the 288 pins span 289.3 um.
set south_pitch 1.008
set south_start [expr {0.012 + 0.048 * round(($die_width - $south_pitch * ([llength $south_pins] - 1)) / 2 / 0.048)}]
set position 0
foreach name $south_pins {
    set x [expr {$south_start + $position * $south_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x 0.2] -pin_size {0.024 0.4}
    incr position
}
puts "pins: [llength $south_pins] pins on the south edge from x = $south_start um at $south_pitch um"

# Place the west column on M4, centred
# The pitch is 20 M4 tracks (0.96 um).
set west_pitch 0.96
set west_start [expr {0.012 + 0.048 * round(($die_height - $west_pitch * ([llength $west_pins] - 1)) / 2 / 0.048)}]
set position 0
foreach name $west_pins {
    set y [expr {$west_start + $position * $west_pitch}]
    place_pin -pin_name $name -layer M4 -location [list 0.2 $y] -pin_size {0.4 0.024}
    incr position
}
puts "pins: [llength $west_pins] pins on the west edge from y = $west_start um at $west_pitch um"
