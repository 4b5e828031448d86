# Eider-RTT macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Find the macros of one unit and shape, sorted by name
proc unit_macros {block unit master} {
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $master && [string match "${unit}\[./\]*" $name]} {
            lappend found $name
        }
    }
    return [lsort -dictionary $found]
}

# Check a query against the plan
proc expect_macros {names count what} {
    if {[llength $names] != $count} {
        error "macro_place: found [llength $names] $what, expected $count: $names"
    }
    return $names
}

set line_left [expect_macros [unit_macros $block u_fe_l fakeram7_256x32] 2 "left line buffers"]
set line_right [expect_macros [unit_macros $block u_fe_r fakeram7_256x32] 2 "right line buffers"]
set moments_left [expect_macros [unit_macros $block u_lab_l fakeram7_64x256] 1 "left moments tables"]
set moments_right [expect_macros [unit_macros $block u_lab_r fakeram7_64x256] 1 "right moments tables"]
set lists [expect_macros [unit_macros $block u_index fakeram_256x128] 2 "list macros"]
set lookups [expect_macros [unit_macros $block u_index fakeram7_128x64] 16 "map and hash macros"]

# Split the lookup macros into hash ways and map banks
set hashes [lsearch -all -inline $lookups *hash*]
set maps [lsearch -all -inline -not $lookups *hash*]
expect_macros $hashes 8 "hash macros"
expect_macros $maps 8 "map macros"

# Place one macro and keep its name for the halos
set placed {}
proc put_macro {name x y orientation} {
    upvar placed placed
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    lappend placed $name
}

# Read the macro sizes in um
proc macro_size {master} {
    set cell [[ord::get_db] findMaster $master]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}
lassign [macro_size fakeram7_256x32] line_width line_height
lassign [macro_size fakeram7_64x256] moments_width moments_height
lassign [macro_size fakeram_256x128] list_width list_height
lassign [macro_size fakeram7_128x64] lookup_width lookup_height

# Channel widths in um
# Each pin channel carries the wires that leave the facing pins, at about
# 37 vertical tracks per um on M3, M5 and M7 after the power straps and the
# global router's reserve. The moments channel also holds the table logic,
# because the 521 pins on each table edge outnumber the M6 tracks over the
# table that wires to logic behind it would need. Back-to-back groups share
# no pins and need only their two halos. The lookup channels hold the probe
# compare and half select, so they keep rows with taps. The west band takes
# what is left.
set line_channel 4.1
set moments_channel 31.92
set list_channel 7.3
set group_gap 4.0
set lookup_channel 16.0
set lookup_back_gap 2.0
set lookup_row_gap 2.0

# Place the north row, west to east, flush with the north edge
# Each pair is mirrored (MY on the west, R0 on the east) so that its pins
# face each other across a channel. The moments tables' pin edges stand on
# the global router's 0.57 um cells, so that the cells beside their pins lie
# wholly in the channel.
set routing_cell 0.57
set north_row_width [expr {4 * $line_width + 2 * $moments_width + 2 * $list_width \
    + 2 * $line_channel + $moments_channel + $list_channel + 4 * $group_gap}]
set array_width [expr {4 * $lookup_width + 2 * $lookup_channel + $lookup_back_gap}]
set west_band [expr {$core_x1 - $core_x0 - $north_row_width - $array_width}]
puts [format "macro_place: west band %.2f um" $west_band]
set x [expr {$core_x0 + $west_band}]
foreach {group width height channel} [list \
        $line_left $line_width $line_height $line_channel \
        [concat $moments_left $moments_right] $moments_width $moments_height $moments_channel \
        $line_right $line_width $line_height $line_channel \
        $lists $list_width $list_height $list_channel] {
    lassign $group west east
    if {$width == $moments_width} {
        set x [expr {floor(($x + $width) / $routing_cell) * $routing_cell - $width}]
    }
    put_macro $west $x [expr {$core_y1 - $height}] MY
    set x [expr {$x + $width + $channel}]
    put_macro $east $x [expr {$core_y1 - $height}] R0
    set x [expr {$x + $width + $group_gap}]
}
set north_row_end [expr {$x - $group_gap}]
puts "macro_place: north row from [expr {$core_x0 + $west_band}] to $north_row_end um"

# Place the map and hash array from the north-east corner down
# The east pair of columns holds the hash ways and the west pair the map
# banks. Each row holds one way or bank, its two halves facing each other.
set hash_x1 [expr {$core_x1 - $lookup_width}]
set hash_x0 [expr {$hash_x1 - $lookup_channel - $lookup_width}]
set map_x1 [expr {$hash_x0 - $lookup_back_gap - $lookup_width}]
set map_x0 [expr {$map_x1 - $lookup_channel - $lookup_width}]
for {set row 0} {$row < 4} {incr row} {
    set y [expr {$core_y1 - ($row + 1) * $lookup_height - $row * $lookup_row_gap}]
    put_macro [lindex $maps [expr {2 * $row}]] $map_x0 $y MY
    put_macro [lindex $maps [expr {2 * $row + 1}]] $map_x1 $y R0
    put_macro [lindex $hashes [expr {2 * $row}]] $hash_x0 $y MY
    put_macro [lindex $hashes [expr {2 * $row + 1}]] $hash_x1 $y R0
}
if {$map_x0 < $north_row_end + $group_gap} {
    error "macro_place: the array at x = $map_x0 um overlaps the north row, which ends at $north_row_end um"
}
puts "macro_place: array from x = $map_x0 um to the east edge"

# Fix every macro and give it a halo
set halo [expr {round(2.0 * $dbu)}]
foreach name $placed {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
}
puts "macro_place: placed [llength $placed] macros"

# Keep cells out of the gap between the map and hash columns
# Its rows are too short for taps and are dropped, and the soft blockage
# stops global placement from crowding the channel mouths at its ends.
set array_bottom [expr {$core_y1 - 4 * $lookup_height - 3 * $lookup_row_gap}]
set blockage [odb::dbBlockage_create $block \
    [expr {round(($map_x1 + $lookup_width) * $dbu)}] [expr {round($array_bottom * $dbu)}] \
    [expr {round($hash_x0 * $dbu)}] [expr {round($core_y1 * $dbu)}]]
$blockage setSoft

# Keep cells from under the inner corners of the moments tables
# The read data pins fill the lowest 19.5 um of each pin edge, and their
# wires run straight down beside the edge to the read-modify-write logic
# placed below the corner, which overflowed the vertical tracks there by one
# or two. The area kept free reaches 6 um into the channel and 24 um under
# the table, for 18 um below it, so that the logic goes south and into the
# channel. With 6 um under the table, the placer put it just beyond, below
# the table, and the wires turning the corner towards it overflowed there.
foreach name [list [lindex $moments_left 0] [lindex $moments_right 0]] {
    set box [[$block findInst $name] getBBox]
    set edge [expr {[[$block findInst $name] getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set under [expr {[[$block findInst $name] getOrient] eq "MY" ? -1 : 1}]
    set x0 [expr {$edge - $under * round(6.0 * $dbu)}]
    set x1 [expr {$edge + $under * round(24.0 * $dbu)}]
    set corner [odb::dbBlockage_create $block \
        [expr {min($x0, $x1)}] [expr {[$box yMin] - round(18.0 * $dbu)}] \
        [expr {max($x0, $x1)}] [$box yMin]]
    $corner setSoft
}
