# Coarse rotator pins

# Column order
# Bit k of every group sits in column k, and the columns run from west to
# east in plain order. The north slices reach the top's north edge in that
# order (bit k of the four groups, then bit k+1) and drop straight into their
# columns, so the interface fixes the order.
#
# Each channel beside the rotator carries the groups of its quadrant row, 256
# write and 256 read bits from each quadrant. A vertical cut is crossed by
# every wire whose two ends lie on either side of it. With the quadrants' pin
# positions and the columns below:
#   any order, at the centre line: 128 bits each way per quadrant and
#   direction, 512 wires
#   plain order: a peak of 686 wires at x = 161 um, where the mirrored east
#   quadrant sends its low bits west
#   folded order (even bits rising from the west, odd bits falling from the
#   east): a peak of 512, the least that any order reaches
# The folded order would move the sideways demand onto the north slices, with
# up to 1,360 wires across one cut between the north edge and the rotator, so
# the plain order stays. The rotator's reserved M6 bands beside each channel
# carry the excess over the channel's own tracks.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]

# Take the M5 track grid
set m5_pitch 0.048
set m5_offset 0.012
set track_count [expr {int(floor(($die_width - $m5_offset) / $m5_pitch)) + 1}]
set pin_width 0.024
set pin_depth 0.384

# Divide the edge into columns
# Each column takes as many whole tracks as the edge allows after a margin at
# each end and a gap of at least 60 tracks in the middle. What is left over
# widens the gap, which holds the clock and the controls.
set column_count 256
set edge_margin 20
set column_tracks [expr {($track_count - 2 * $edge_margin - 60) / $column_count}]
set centre_gap [expr {$track_count - $column_count * $column_tracks - 2 * $edge_margin}]
if {$column_tracks < 12} {
    error "pins.tcl: $column_tracks M5 tracks a column cannot hold 12 pins"
}

# Share the grid with the procedures below
# ORFS sources this hook inside a procedure, so the grid lives in a global.
set ::rotator_grid [dict create column_tracks $column_tracks column_count $column_count \
    edge_margin $edge_margin centre_gap $centre_gap m5_pitch $m5_pitch m5_offset $m5_offset \
    pin_width $pin_width pin_depth $pin_depth die_height $die_height]

proc column_track {column slot} {
    dict with ::rotator_grid {
        set track [expr {$edge_margin + $column * $column_tracks + $slot}]
        if {$column >= $column_count / 2} { incr track $centre_gap }
    }
    return $track
}

proc place_on_track {name track edge} {
    dict with ::rotator_grid {
        set x [expr {$m5_offset + $track * $m5_pitch}]
        set y [expr {$edge eq "north" ? $die_height - $pin_depth / 2 : $pin_depth / 2}]
        place_pin -pin_name $name -layer M5 -location [list $x $y] \
            -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    }
}

# List each column's pins
# North: the north slices in both directions and the groups of u_quadrant1
# and u_quadrant2. South: the groups of u_quadrant0 and u_quadrant3, the
# move-in half slice and the move-out data.
proc north_pins {k} {
    set names {}
    foreach group {0 1 2 3} { lappend names "wr_north_data\[[expr {256 * $group + $k}]\]" }
    foreach group {0 1 2 3} { lappend names "rd_slice\[[expr {256 * $group + $k}]\]" }
    lappend names "wr_group1\[$k\]" "rd_group1\[$k\]" "wr_group2\[$k\]" "rd_group2\[$k\]"
    return $names
}

proc south_pins {k} {
    set names [list "wr_group0\[$k\]" "rd_group0\[$k\]" "wr_group3\[$k\]" "rd_group3\[$k\]"]
    foreach half {0 1} { lappend names "wr_south_data\[[expr {256 * $half + $k}]\]" }
    foreach half {0 1} { lappend names "mo_data\[[expr {256 * $half + $k}]\]" }
    return $names
}

# Place the columns
puts "Placing $column_count columns of $column_tracks M5 tracks, centre gap $centre_gap tracks"
set placed 0
for {set k 0} {$k < $column_count} {incr k} {
    foreach edge {north south} {
        set names [${edge}_pins $k]
        set count [llength $names]
        for {set slot 0} {$slot < $count} {incr slot} {
            set offset [expr {int(($slot * $column_tracks) / $count)}]
            place_on_track [lindex $names $slot] [column_track $k $offset] $edge
            incr placed
        }
    }
}

# Place clock and controls in the centre gap
# The clock pin takes the middle track of the north edge, where the top's
# clock tap is. Controls from the arbiter sit beside it, scan and reset on
# the south edge.
set gap_start [expr {$edge_margin + ($column_count / 2) * $column_tracks}]
set gap_middle [expr {$gap_start + $centre_gap / 2}]
set north_controls {wr_from_south wr_coarse[0] wr_coarse[1] wr_enable
    rd_coarse[0] rd_coarse[1] rd_enable mo_enable mo_half}
set south_controls {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

place_on_track clk $gap_middle north
incr placed
set index 0
foreach name $north_controls {
    set side [expr {$index % 2 ? 1 : -1}]
    place_on_track $name [expr {$gap_middle + $side * (4 + 4 * ($index / 2))}] north
    incr index
    incr placed
}
set index 0
foreach name $south_controls {
    place_on_track $name [expr {$gap_start + 4 + 4 * $index}] south
    incr index
    incr placed
}

# Check that every port is placed
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
    error "pins.tcl: placed $placed pins for $ports ports"
}
puts "Placed $placed pins on M5"
