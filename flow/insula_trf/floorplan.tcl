# Insula-TRF partitions and pins

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Find the partitions
set quadrants {}
set rotator ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "trf_quadrant"} {
        regexp {([0-9]+)$} [$inst getName] -> number
        dict set quadrants $number $inst
    } elseif {$master eq "trf_coarse_rotator"} {
        set rotator $inst
    }
}
if {[dict size $quadrants] != 4 || $rotator eq ""} {
    error "floorplan.tcl: expected four trf_quadrant and one trf_coarse_rotator instances"
}
set quadrant_master [[dict get $quadrants 0] getMaster]
set rotator_master [$rotator getMaster]

# Derive the outline
# Rows from south to north: station strip, quadrant row, channel, rotator,
# channel, quadrant row, station strip. The centre channel between west and
# east quadrants is what the rotator width leaves, and the side margins are
# what a square die leaves beside the rotator.
set quadrant_width [$quadrant_master getWidth]
set quadrant_height [$quadrant_master getHeight]
set rotator_width [$rotator_master getWidth]
set rotator_height [$rotator_master getHeight]
set north_strip [expr {round($::env(TOP_NORTH_STRIP) * $dbu)}]
set south_strip [expr {round($::env(TOP_SOUTH_STRIP) * $dbu)}]
set channel [expr {round($::env(TOP_CHANNEL) * $dbu)}]
set centre_channel [expr {$rotator_width - 2 * $quadrant_width}]
set die_height [expr {$south_strip + 2 * $quadrant_height + 2 * $channel + $rotator_height + $north_strip}]
set side_margin [expr {($die_height - $rotator_width) / 2}]
set die_width [expr {$rotator_width + 2 * $side_margin}]
puts "Outline: quadrant [microns $quadrant_width] x [microns $quadrant_height] um,\
      rotator [microns $rotator_width] x [microns $rotator_height] um,\
      centre channel [microns $centre_channel] um, side margin [microns $side_margin] um,\
      die [microns $die_width] x [microns $die_height] um"
if {$centre_channel < 10 * $dbu} {
    error "floorplan.tcl: centre channel of [microns $centre_channel] um is too narrow"
}
if {abs([$die dx] - $die_width) > $dbu / 100 || abs([$die dy] - $die_height) > $dbu / 100} {
    error "floorplan.tcl: DIE_AREA is [microns [$die dx]] x [microns [$die dy]] um, the partitions need [microns $die_width] x [microns $die_height] um"
}
if {abs([$die dx] - [$die dy]) > 1} {
    error "floorplan.tcl: the die is [microns [$die dx]] x [microns [$die dy]] um and must be square"
}

# Snap an edge coordinate onto a track grid
proc track_shift {coordinate layer_name direction} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$direction eq "x"} {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set step [lindex [$grid getGridPatternX 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set step [lindex [$grid getGridPatternY 0] 2]
    }
    set shift [expr {($origin - $coordinate) % $step}]
    if {$shift > $step / 2} { set shift [expr {$shift - $step}] }
    return $shift
}

# Put a partition's pins on the top's tracks
# Mirroring moves the pins off the grid (R10), so each instance is shifted by
# less than half a pitch until one pin on each of its vertical and horizontal
# pin layers lies on a track. Every pin of a layer shares the partition's own
# grid, so one pin decides.
proc place_on_tracks {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orientation
    lassign [$inst getLocation] x y
    set shift_x 0
    set shift_y 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set mpin [lindex [$mterm getMPins] 0]
        set box [lindex [$mpin getGeometry] 0]
        set layer [$box getTechLayer]
        set bbox [$iterm getBBox]
        set centre_x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set centre_y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        if {[$layer getDirection] eq "VERTICAL" && ![info exists done_x]} {
            set shift_x [track_shift $centre_x [$layer getName] x]
            set done_x [$layer getName]
        }
        if {[$layer getDirection] eq "HORIZONTAL" && ![info exists done_y]} {
            set shift_y [track_shift $centre_y [$layer getName] y]
            set done_y [$layer getName]
        }
    }
    if {$shift_x || $shift_y} {
        set x [expr {$x + $shift_x}]
        set y [expr {$y + $shift_y}]
        $inst setPlacementStatus PLACED
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
    }
    puts "[$inst getName]: $orientation at ([microns $x], [microns $y]) um, track shift ($shift_x, $shift_y) dbu"
}

# Place the rotator across the middle
set west_x [expr {[$die xMin] + $side_margin}]
set south_row_y [expr {[$die yMin] + $south_strip}]
set rotator_y [expr {$south_row_y + $quadrant_height + $channel}]
set north_row_y [expr {$rotator_y + $rotator_height + $channel}]
place_on_tracks $rotator $west_x $rotator_y R0

# Place the quadrants
# Quadrant q holds lanes 8q to 8q+7. Quadrants 1 and 2 form the north row and
# 0 and 3 the south row, 0 and 1 on the west side. Each faces the rotator with
# its own south edge: the south row is mirrored about the x axis, the east
# side about the y axis.
dict for {number inst} $quadrants {
    set north [expr {$number == 1 || $number == 2}]
    set east [expr {$number == 2 || $number == 3}]
    set orientation [lindex {R0 MY MX R180} [expr {2 * !$north + $east}]]
    set x [expr {$east ? $west_x + $quadrant_width + $centre_channel : $west_x}]
    set y [expr {$north ? $north_row_y : $south_row_y}]
    place_on_tracks $inst $x $y $orientation
}

# Close M6 over the partitions
# The reserved M6 bands and the pin strips stay open (partition_blockage.tcl).
source [file join [file dirname [info script]] partition_blockage.tcl]
place_blockage $rotator
dict for {number inst} $quadrants { place_blockage $inst }

# Keep the channels for wiring
# Soft blockages keep global placement out of the channels beside the rotator
# and the centre channel, and leave legalisation and later buffering free to
# use them. Hard blockages strand the cells that the placer leaves at the
# channel mouths (DPL-0036).
set core [$block getCoreArea]
set rotator_box [$rotator getBBox]
set north_row_box [[dict get $quadrants 1] getBBox]
set south_row_box [[dict get $quadrants 0] getBBox]
set west_quadrant_box [[dict get $quadrants 0] getBBox]
set east_quadrant_box [[dict get $quadrants 3] getBBox]
set channel_boxes [list \
    north [list [$core xMin] [$rotator_box yMax] [$core xMax] [$north_row_box yMin]] \
    south [list [$core xMin] [$south_row_box yMax] [$core xMax] [$rotator_box yMin]] \
    centre [list [$west_quadrant_box xMax] [$south_row_box yMin] [$east_quadrant_box xMin] [$north_row_box yMax]]]
foreach {name box} $channel_boxes {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
    lassign $box xl yl xh yh
    puts "Soft blockage over the $name channel: ([microns $xl], [microns $yl]) to ([microns $xh], [microns $yh]) um"
}

# Clear rows out of the wiring channels
# Each row's supply rails and their via stacks to the M5 straps closed a third
# of the M4 tracks, in the centre channel where the horizontal links cross on
# M4 and in the channels beside the rotator where the groups spread. Rows stay
# where cells stand: eight along each quadrant row for the group buffers and
# the H-tree bars, six along the rotator for its tap, and over the centre
# channel for the H-tree's centre buffers. Rows between the quadrants of a
# row go, since only the centre channel would be left of them.
set quadrant_side_rows 8
set rotator_side_rows 6
set centre_margin [expr {round(3.0 * $dbu)}]
set keep_west [expr {[$west_quadrant_box xMax] - $centre_margin}]
set keep_east [expr {[$east_quadrant_box xMin] + $centre_margin}]
set channel_spans [list \
    north [$rotator_box yMax] [$north_row_box yMin] \
    south [$south_row_box yMax] [$rotator_box yMin]]
set removed 0
set shortened 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set height [$box dy]
    set in_quadrant_row [expr {([$box yMin] >= [$south_row_box yMin] && [$box yMax] <= [$south_row_box yMax]) ||
                               ([$box yMin] >= [$north_row_box yMin] && [$box yMax] <= [$north_row_box yMax])}]
    set in_middle 0
    foreach {name low high} $channel_spans {
        if {[$box yMin] < $low || [$box yMax] > $high} continue
        set quadrant_edge [expr {$name eq "north" ? $high : $low}]
        set rotator_edge [expr {$name eq "north" ? $low : $high}]
        set from_quadrant [expr {abs(([$box yMin] + [$box yMax]) / 2 - $quadrant_edge) / $height}]
        set from_rotator [expr {abs(([$box yMin] + [$box yMax]) / 2 - $rotator_edge) / $height}]
        set in_middle [expr {$from_quadrant >= $quadrant_side_rows && $from_rotator >= $rotator_side_rows}]
    }
    if {!$in_quadrant_row && !$in_middle} continue
    set site [$row getSite]
    set orient [$row getOrient]
    set name [$row getName]
    set y [$box yMin]
    set site_width [$site getWidth]
    set first [expr {[$box xMin] + (($keep_west - [$box xMin]) / $site_width) * $site_width}]
    set sites [expr {($keep_east - $first) / $site_width}]
    odb::dbRow_destroy $row
    if {$in_quadrant_row} {
        incr removed
        continue
    }
    odb::dbRow_create $block $name $site $first $y $orient HORIZONTAL $sites $site_width
    incr shortened
}
puts "Rows: $removed removed between the quadrants, $shortened cut to the centre channel in the channels beside the rotator"

# Keep cells out of the quadrants' inner corners
# Run top 34's detailed route left 24 of its 30 markers at quadrant 3's inner
# corner, where the horizontal links reach the west edge and the write groups
# the north edge, and five repair buffers stood in the first rows beside that
# edge within 5 um of the corner. The rows there are cut back, so that no
# cell, tap cell included, stands in a corner. A hard blockage over rows that
# already hold tap cells fails the placement check (DPL-0033).
set corner_depth [expr {round(2.16 * $dbu)}]
set corner_length [expr {round(5.0 * $dbu)}]
set corner_mouth [expr {round(1.5 * $dbu)}]
set corner_boxes {}
dict for {number inst} $quadrants {
    set box [$inst getBBox]
    set north [expr {$number == 1 || $number == 2}]
    set east [expr {$number == 2 || $number == 3}]
    if {$east} {
        set xl [expr {[$box xMin] - $corner_mouth}]
        set xh [expr {[$box xMin] + $corner_length}]
    } else {
        set xl [expr {[$box xMax] - $corner_length}]
        set xh [expr {[$box xMax] + $corner_mouth}]
    }
    if {$north} {
        set yl [expr {[$box yMin] - $corner_depth}]
        set yh [$box yMin]
    } else {
        set yl [$box yMax]
        set yh [expr {[$box yMax] + $corner_depth}]
    }
    lappend corner_boxes [list $xl $yl $xh $yh]
    puts "Rows cut at [$inst getName]'s inner corner: ([microns $xl], [microns $yl]) to ([microns $xh], [microns $yh]) um"
}
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set gaps {}
    foreach corner $corner_boxes {
        lassign $corner xl yl xh yh
        if {[$box yMax] <= $yl || [$box yMin] >= $yh || [$box xMax] <= $xl || [$box xMin] >= $xh} continue
        lappend gaps [list $xl $xh]
    }
    if {![llength $gaps]} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set orient [$row getOrient]
    set name [$row getName]
    set row_xl [$box xMin]
    set row_xh [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set from $row_xl
    set part 0
    foreach gap [lsort -integer -index 0 $gaps] {
        lassign $gap xl xh
        set sites [expr {($xl - $from) / $site_width}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$part $site $from $y $orient HORIZONTAL $sites $site_width
            incr part
        }
        set from [expr {$row_xl + (($xh - $row_xl + $site_width - 1) / $site_width) * $site_width}]
    }
    set sites [expr {($row_xh - $from) / $site_width}]
    if {$sites > 0} {
        odb::dbRow_create $block ${name}_$part $site $from $y $orient HORIZONTAL $sites $site_width
    }
    incr cut
}
puts "Rows: $cut cut at the quadrants' inner corners"

# Pin procedures
# ORFS sources this hook inside a procedure, so the shared values are globals.
set ::top_pin_depth 0.384

proc iterm_centre_x {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "floorplan.tcl: [$inst getName] has no pin $pin_name" }
    set bbox [$iterm getBBox]
    return [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
}

proc place_port {name layer x y width height} {
    place_pin -pin_name $name -layer $layer -location [list [microns $x] [microns $y]] \
        -pin_size [list $width $height] -force_to_die_boundary
}

# Place the north slices
# Each bit sits straight above the rotator pin that it reaches through the
# north station, which gives the group-interleaved order of the interface.
set placed 0
set die_top [$die yMax]
set die_bottom [$die yMin]
set depth [expr {round($::top_pin_depth * $dbu)}]
for {set bit 0} {$bit < 1024} {incr bit} {
    place_port "n_wr_data\[$bit\]" M5 [iterm_centre_x $rotator "wr_north_data\[$bit\]"] [expr {$die_top - $depth / 2}] 0.024 $::top_pin_depth
    place_port "n_rd_data\[$bit\]" M5 [iterm_centre_x $rotator "rd_slice\[$bit\]"] [expr {$die_top - $depth / 2}] 0.024 $::top_pin_depth
    incr placed 2
}

# Place the south half slices
for {set bit 0} {$bit < 512} {incr bit} {
    place_port "s_in_data\[$bit\]" M5 [iterm_centre_x $rotator "wr_south_data\[$bit\]"] [expr {$die_bottom + $depth / 2}] 0.024 $::top_pin_depth
    place_port "s_out_data\[$bit\]" M5 [iterm_centre_x $rotator "mo_data\[$bit\]"] [expr {$die_bottom + $depth / 2}] 0.024 $::top_pin_depth
    incr placed 2
}

# Place the command and handshake pins
# They take the middle of each edge, above and below the rotator's own
# control gap, three M5 tracks apart.
set middle [iterm_centre_x $rotator clk]
set m5_step [expr {3 * 48}]
foreach {edge pattern} {north n_* south s_*} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && ![regexp {_data\[} $name]} { lappend names $name }
    }
    set names [lsort -dictionary $names]
    set start [expr {$middle - ([llength $names] / 2) * $m5_step}]
    set index 0
    foreach name $names {
        set x [expr {$start + $index * $m5_step}]
        set y [expr {$edge eq "north" ? $die_top - $depth / 2 : $die_bottom + $depth / 2}]
        place_port $name M5 $x $y 0.024 $::top_pin_depth
        incr index
        incr placed
    }
    puts "Placed [llength $names] $edge control pins"
}

# Place the west pins on M4
# The clock enters at the height of the north channel. Each group of four
# scan chains sits level with the partition that it serves, and the top's own
# chains and the reset sit beside the clock.
set die_left [$die xMin]
set m4_step [expr {2 * 48}]
set north_channel_y [expr {$rotator_y + $rotator_height + $channel / 2}]
set west_y [dict create clk $north_channel_y]
dict set west_y rst_n [expr {$north_channel_y - 4 * $m4_step}]
dict set west_y scan_en [expr {$north_channel_y - 6 * $m4_step}]
set chain_level [dict create 0 $north_channel_y 1 [expr {$rotator_y + $rotator_height / 2}]]
dict for {number inst} $quadrants {
    set box [$inst getBBox]
    dict set chain_level [expr {$number + 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
for {set chain 0} {$chain < 24} {incr chain} {
    set group [expr {$chain / 4}]
    set level [dict get $chain_level $group]
    set offset [expr {($chain % 4) * 2 + ($group == 0 ? 8 : 0)}]
    dict set west_y "scan_in\[$chain\]" [expr {$level + ($offset + 1) * $m4_step}]
    dict set west_y "scan_out\[$chain\]" [expr {$level + ($offset + 2) * $m4_step}]
}
dict for {name y} $west_y {
    set y [expr {$y + [track_shift $y M4 y]}]
    place_port $name M4 [expr {$die_left + $depth / 2}] $y $::top_pin_depth 0.024
    incr placed
}

# Check that every port is placed
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
    error "floorplan.tcl: placed $placed pins for $ports ports"
}
puts "Placed $placed top pins"
